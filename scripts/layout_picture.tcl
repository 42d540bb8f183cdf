# Cardigan-SEQ layout picture from a DEF
#   LAYOUT_DEF=x.def LAYOUT_PNG=x.png [LAYOUT_VIEW=cells|grid|congestion|density] [LAYOUT_RESOLUTION=um] \
#   [LAYOUT_AREA='x1 y1 x2 y2' in um] \
#   QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

foreach name {LAYOUT_DEF LAYOUT_PNG PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(LAYOUT_DEF)] } {
  puts stderr "layout_picture: cannot read $::env(LAYOUT_DEF)"
  exit 1
}
set view cells
if { [info exists ::env(LAYOUT_VIEW)] } {
  set view $::env(LAYOUT_VIEW)
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# The display is set for each picture; display controls need the GUI, which
# is not started here.
set no_grid [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
switch $view {
  cells {
    set options $no_grid
  }
  grid {
    set options {}
  }
  congestion {
    set options [concat $no_grid \
      [list -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]]]
  }
  density {
    set options [concat $no_grid [list -display_option [list "Heat Maps/Placement Density" true]]]
  }
  default {
    puts stderr "layout_picture: unknown view $view"
    exit 1
  }
}

# um per pixel
set resolution 0.15
if { [info exists ::env(LAYOUT_RESOLUTION)] } {
  set resolution $::env(LAYOUT_RESOLUTION)
}
set area {}
if { [info exists ::env(LAYOUT_AREA)] } {
  if { [llength $::env(LAYOUT_AREA)] != 4 } {
    puts stderr "layout_picture: LAYOUT_AREA needs four numbers"
    exit 1
  }
  set area [list -area $::env(LAYOUT_AREA)]
}
save_image -resolution $resolution {*}$area {*}$options $::env(LAYOUT_PNG)
if { ![file exists $::env(LAYOUT_PNG)] } {
  puts stderr "layout_picture: no picture was written"
  exit 1
}
