# ECO 1 against the frozen RTL, with the bank and clock gate models: yosys -c tools/eco_prove.tcl

foreach name {ECO_PROVE_DESIGN ECO_PROVE_GOLDEN ECO_PROVE_REVISED ECO_PROVE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set; tools/synth.mk sets it"
  }
}
set golden_dir $::env(ECO_PROVE_GOLDEN)
set revised_dir $::env(ECO_PROVE_REVISED)
set out_dir $::env(ECO_PROVE_OUT)
set unit seq_residue_lane
set models {models/fakeram7_64x28.sv models/asap7_icg.sv}
file mkdir $out_dir

# file list in the order of the design description
set channel [open $::env(ECO_PROVE_DESIGN)]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "$::env(ECO_PROVE_DESIGN) has no list of files"
}
set names [lmap source [regexp -all -inline {[^\s",]+} $file_list] {file tail $source}]
foreach source [concat [lmap name $names {file join $golden_dir $name}] \
                  [lmap name $names {file join $revised_dir $name}] $models] {
  if {![file isfile $source]} {
    error "$source is missing"
  }
}

# The proof is of the residue lane, the one module that the patch touches, with every
# input free. That covers the whole block only while every other source is the same
# text in both, so any other difference stops the run.
set changed {}
foreach name $names {
  set channel [open [file join $golden_dir $name]]
  set golden_text [read $channel]
  close $channel
  set channel [open [file join $revised_dir $name]]
  set revised_text [read $channel]
  close $channel
  if {$golden_text ne $revised_text} {
    lappend changed $name
  }
}
if {$changed ne [list $unit.sv]} {
  error "the sources that differ are {$changed}, not $unit.sv alone"
}
yosys log "eco-prove: only $unit.sv differs between $golden_dir and $revised_dir"

# both designs, flat, memories as registers and every clock as a plain input
# clk2fflogic gives each edge its place in one global step, so that a bank behind its
# gate sees an edge only where the gate's latch let one through. Both designs drive
# their few x values to 0 alike, in logic that the patch does not touch.
foreach {design_name dir} [list golden $golden_dir revised $revised_dir] {
  yosys read_slang --top $unit {*}[lmap name $names {file join $dir $name}] {*}$models
  yosys hierarchy -check -top $unit
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys setundef -zero
  yosys clk2fflogic
  yosys opt_clean
  yosys tee -o [file join $out_dir $design_name.stat] stat
  yosys rename $unit $design_name
  yosys design -stash $design_name
}
yosys design -copy-from golden -as golden golden
yosys design -copy-from revised -as revised revised

# The banks' clock pins are meant to differ, so they are left unpaired. Their
# state, every other wire of like name and every output stay paired.
set unpaired [file join $out_dir unpaired.txt]
set channel [open $unpaired w]
foreach bank {a b} {
  puts $channel "u_bank_$bank.clk"
  puts $channel "u_bank_$bank.u_macro.clk"
}
close $channel
yosys equiv_make -blacklist $unpaired golden revised equiv
yosys hierarchy -top equiv

# a proof that pairs no bank word proves nothing about the gates
set points [file join $out_dir points.txt]
yosys tee -q -o $points equiv_status
set channel [open $points]
set listing [read $channel]
close $channel
set total [regexp -all -line {^\s+Unproven \$equiv } $listing]
set bank_words [regexp -all -line {u_bank_[ab]\.u_macro\.mem\[\d+\]_gold } $listing]
set bank_reads [regexp -all -line {u_bank_[ab]\.u_macro\.rd_out_gold } $listing]
yosys log "eco-prove: $total paired bits, $bank_words of them bank words and $bank_reads bank read registers"
if {$bank_words != 2 * 64 * 28 || $bank_reads != 2 * 28} {
  error "the banks' words and read registers are not all paired"
}

# proof
yosys tee -q equiv_simple -seq 2
yosys tee -q equiv_induct -seq 2
yosys tee -o [file join $out_dir status.txt] equiv_status
yosys equiv_status -assert
yosys log "eco-prove: PROVED, all $total paired bits of $unit equal"
