// Cardigan-SEQ bit-exact reference model
package seq_model_pkg;

  import seq_pkg::*;

  localparam int W = COEF_WIDTH;
  localparam longint HALF_UNIT = longint'(1) <<< (W - 2);
  localparam longint ONE = longint'(1) <<< (W - 1);

  typedef longint lane_vec_t [8];

  typedef enum logic [1:0] {
    KIND_CLEAR,
    KIND_HOLD,
    KIND_VALID
  } block_kind_t;

  // number formats

  function automatic longint coef(logic [13:0] field);
    return longint'($signed(field)) >>> (14 - W);
  endfunction

  function automatic longint rnd(longint v);
    return (v + HALF_UNIT) >>> (W - 1);
  endfunction

  function automatic longint sat(longint v, int n);
    longint high;
    longint low;
    high = (longint'(1) <<< (n - 1)) - 1;
    low = -(longint'(1) <<< (n - 1));
    if (v > high) begin
      return high;
    end
    if (v < low) begin
      return low;
    end
    return v;
  endfunction

  function automatic longint sample(logic [11:0] x);
    return longint'($signed(x));
  endfunction

  function automatic logic [4:0] bin_of(logic [11:0] v);
    return {~v[11], v[10:7]};
  endfunction

  // a history field as the register port returns it
  function automatic logic [31:0] hist_view(logic [13:0] field);
    logic [13:0] mask;
    mask = 14'h3fff << (14 - W);
    return {18'd0, field & mask};
  endfunction

  // coefficient field that holds the value v / 2^(W-1)
  function automatic logic [13:0] field_of(longint v);
    logic [13:0] f;
    f = 14'(v <<< (14 - W));
    return f;
  endfunction

  // ECO 2 output clamp: every slot is max(v, -8191)
  function automatic logic [111:0] clamp_outputs(logic [111:0] data);
    for (int k = 0; k < 8; k++) begin
      if ($signed(data[14 * k +: 14]) < -8191) begin
        data[14 * k +: 14] = 14'(-8191);
      end
    end
    return data;
  endfunction

  // look-ahead products of one half of one set
  function automatic lane_vec_t lookahead(lane_vec_t h);
    lane_vec_t c;
    c[0] = sat(-h[0], W);
    for (int k = 1; k < 8; k++) begin
      c[k] = sat(rnd(-(h[k] * c[k - 1])), W);
    end
    return c;
  endfunction

  // seeded generator, independent of the simulator
  class seq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // uniform in lo .. hi
    function longint range(longint lo, longint hi);
      longint unsigned span;
      span = longint'(hi - lo + 1);
      return lo + longint'((next() >> 8) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One model instance follows the core domain block by block.
  class seq_model;

    // coefficient sets as the data path reads them
    logic [27:0] bank [2][8][64];
    bit bank_known [2][8][64];
    logic [13:0] hist [2][16];
    longint prod [2][16];

    // residue state
    logic [11:0] v_prev [16];
    longint ring_new [8];
    longint ring_old [8];

    // carry chain
    block_kind_t prev_kind;
    longint prev_f7;
    longint prev_m;
    longint prev_y;
    longint prev2_y;

    // input stage
    bit seen_valid;
    bit last_half;
    bit last_corr;
    logic [31:0] block_count;
    bit repeat_half;
    bit repeat_half_unsure;

    // accumulator banks
    logic [23:0] acc_pole [8][64];
    logic [23:0] acc_gain [8][64];
    logic [15:0] acc_count [8][64];
    bit acc_known [8][64];
    logic [7:0] hit_sat;
    logic [7:0] hit_sat_unsure;
    int updates_dropped;

    logic [111:0] last_out;

    // ECO 2 setting: clamp at the outputs alone, never in the carry
    bit output_clamp;

    // last corrected block, for messages
    longint last_z [8];
    longint last_f [8];
    longint last_c [8];
    longint last_g;
    longint last_q;
    int unknown_rows_read;

    function new();
      power_on();
    endfunction

    // Banks hold anything before they are written.
    function void power_on();
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 8; k++) begin
          for (int r = 0; r < 64; r++) begin
            bank[s][k][r] = '0;
            bank_known[s][k][r] = 0;
          end
        end
      end
      for (int k = 0; k < 8; k++) begin
        for (int r = 0; r < 64; r++) begin
          acc_pole[k][r] = '0;
          acc_gain[k][r] = '0;
          acc_count[k][r] = '0;
          acc_known[k][r] = 0;
        end
      end
      unknown_rows_read = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < 2; s++) begin
        for (int p = 0; p < 16; p++) begin
          hist[s][p] = '0;
          prod[s][p] = 0;
        end
      end
      for (int p = 0; p < 16; p++) begin
        v_prev[p] = '0;
      end
      for (int k = 0; k < 8; k++) begin
        ring_new[k] = 0;
        ring_old[k] = 0;
        last_z[k] = 0;
        last_f[k] = 0;
        last_c[k] = 0;
      end
      prev_kind = KIND_CLEAR;
      prev_f7 = 0;
      prev_m = 0;
      prev_y = 0;
      prev2_y = 0;
      seen_valid = 0;
      last_half = 0;
      last_corr = 0;
      block_count = '0;
      repeat_half = 0;
      repeat_half_unsure = 0;
      hit_sat = '0;
      hit_sat_unsure = '0;
      updates_dropped = 0;
      last_out = '0;
      last_g = 0;
      last_q = 0;
    endfunction

    // register-side changes

    function void write_coef(bit set, int lane, int row, logic [27:0] value);
      bank[set][lane][row] = value;
      bank_known[set][lane][row] = 1;
    endfunction

    function void write_hist(bit set, int phase, logic [13:0] value);
      lane_vec_t h;
      lane_vec_t c;
      hist[set][phase] = value;
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < 8; k++) begin
          h[k] = coef(hist[set][8 * half + k]);
        end
        c = lookahead(h);
        for (int k = 0; k < 8; k++) begin
          prod[set][8 * half + k] = c[k];
        end
      end
    endfunction

    function void clear_lanes(logic [7:0] lanes);
      for (int k = 0; k < 8; k++) begin
        if (lanes[k]) begin
          for (int r = 0; r < 64; r++) begin
            acc_pole[k][r] = '0;
            acc_gain[k][r] = '0;
            acc_count[k][r] = '0;
            acc_known[k][r] = 1;
          end
        end
      end
    endfunction

    // rows whose last updates may or may not have landed
    function void forget_row(int lane, int row);
      acc_known[lane][row] = 0;
      hit_sat_unsure[lane] = 1;
    endfunction

    function void clear_flags(logic [31:0] mask);
      if (mask[0]) begin
        repeat_half = 0;
        repeat_half_unsure = 0;
      end
      for (int k = 0; k < 8; k++) begin
        if (mask[8 + k]) begin
          hit_sat[k] = 0;
          hit_sat_unsure[k] = 0;
        end
      end
    endfunction

    // row that lane k reads for a block of the given half
    function int row_of(int lane, bit half);
      return {half, bin_of(v_prev[8 * half + lane])};
    endfunction

    // One block of the carry chain, every cycle after reset.
    function void step(input bit valid, input bit half, input logic [95:0] data,
                       input bit corr, input bit tag, input logic [7:0] run,
                       output bit out_valid, output logic [111:0] out_data);
      lane_vec_t z;
      lane_vec_t f;
      lane_vec_t h;
      lane_vec_t c;
      lane_vec_t y;
      longint m;
      longint g;
      longint q;
      longint y_new;

      // input stage
      if (valid) begin
        if (seen_valid && half == last_half) begin
          repeat_half = 1;
          if (!corr || !last_corr) begin
            repeat_half_unsure = 1;
          end
        end
        seen_valid = 1;
        last_half = half;
        last_corr = corr;
        block_count = block_count + 1;
      end

      // uncorrected block
      if (!corr) begin
        for (int p = 0; p < 16; p++) begin
          v_prev[p] = '0;
        end
        for (int k = 0; k < 8; k++) begin
          ring_new[k] = 0;
          ring_old[k] = 0;
        end
        prev2_y = prev_y;
        prev_kind = KIND_CLEAR;
        prev_f7 = 0;
        prev_m = 0;
        prev_y = 0;
        out_valid = valid;
        if (valid) begin
          for (int k = 0; k < 8; k++) begin
            last_out[14 * k +: 14] = 14'(sample(data[12 * k +: 12]) * 4);
          end
          if (output_clamp) begin
            last_out = clamp_outputs(last_out);
          end
        end
        out_data = last_out;
        return;
      end

      // hold block keeps the carry
      if (!valid) begin
        prev2_y = prev_y;
        prev_kind = KIND_HOLD;
        prev_f7 = 0;
        prev_m = ONE;
        out_valid = 0;
        out_data = last_out;
        return;
      end

      // settling residue and adaptation
      for (int k = 0; k < 8; k++) begin
        int p;
        int row;
        logic [11:0] x;
        logic [11:0] v;
        longint a;
        longint gain;
        longint r_old;
        longint r;

        p = 8 * half + k;
        x = data[12 * k +: 12];
        v = v_prev[p];
        row = {half, bin_of(v)};
        if (!bank_known[tag][k][row]) begin
          unknown_rows_read++;
        end
        a = coef(bank[tag][k][row][13:0]);
        gain = coef(bank[tag][k][row][27:14]);
        r_old = ring_old[k];
        r = sat(rnd(a * r_old + gain * (sample(v) * 4)), 14);
        z[k] = sat(sample(x) * 4 - r, 14);

        if (run[k]) begin
          if (!acc_known[k][row]) begin
            hit_sat_unsure[k] = 1;
          end else if (acc_count[k][row] == 16'hffff) begin
            hit_sat[k] = 1;
            updates_dropped++;
          end else begin
            acc_pole[k][row] = acc_pole[k][row] + (((z[k] < 0) ^ (r_old < 0)) ? 24'hffffff : 24'd1);
            acc_gain[k][row] = acc_gain[k][row] + (((z[k] < 0) ^ v[11]) ? 24'hffffff : 24'd1);
            acc_count[k][row] = acc_count[k][row] + 16'd1;
          end
        end

        ring_old[k] = ring_new[k];
        ring_new[k] = r;
        v_prev[p] = x;
      end

      // history inversion
      for (int k = 0; k < 8; k++) begin
        h[k] = coef(hist[tag][8 * half + k]);
        c[k] = prod[tag][8 * half + k];
      end
      f[0] = z[0];
      for (int k = 1; k < 8; k++) begin
        f[k] = z[k] - rnd(h[k] * f[k - 1]);
      end
      m = c[7];
      case (prev_kind)
        KIND_VALID: begin
          g = f[7] + rnd(m * prev_f7);
          q = sat(rnd(m * prev_m), W);
        end
        KIND_HOLD: begin
          g = f[7];
          q = m;
        end
        default: begin
          g = f[7];
          q = 0;
        end
      endcase
      y_new = sat(g + rnd(q * prev2_y), 14);
      for (int k = 0; k < 7; k++) begin
        y[k] = sat(f[k] + rnd(c[k] * prev_y), 14);
      end
      y[7] = y_new;

      prev2_y = prev_y;
      prev_kind = KIND_VALID;
      prev_f7 = f[7];
      prev_m = m;
      prev_y = y_new;

      for (int k = 0; k < 8; k++) begin
        last_out[14 * k +: 14] = 14'(y[k]);
        last_z[k] = z[k];
        last_f[k] = f[k];
        last_c[k] = c[k];
      end
      if (output_clamp) begin
        last_out = clamp_outputs(last_out);
      end
      last_g = g;
      last_q = q;
      out_valid = 1;
      out_data = last_out;
    endfunction

    // register views

    function logic [31:0] acc_pole_view(int lane, int row);
      return {{8{acc_pole[lane][row][23]}}, acc_pole[lane][row]};
    endfunction

    function logic [31:0] acc_gain_view(int lane, int row);
      return {{8{acc_gain[lane][row][23]}}, acc_gain[lane][row]};
    endfunction

    function logic [31:0] acc_count_view(int lane, int row);
      return {16'd0, acc_count[lane][row]};
    endfunction

    // FLAGS bits that the model can predict
    function logic [31:0] flags_mask();
      logic [31:0] mask;
      mask = 32'h0000_ff03;
      if (repeat_half_unsure) begin
        mask[0] = 0;
      end
      mask[15:8] = ~hit_sat_unsure;
      return mask;
    endfunction

  endclass

  // Hand-worked cases; returns the number of mismatches.
  function automatic int self_test();
    seq_model model;
    int errors;
    bit ov;
    logic [111:0] od;
    logic [95:0] data;
    longint expect_y [8];

    errors = 0;

    // arithmetic functions
    if (coef(14'h2000) != -ONE) begin
      errors++;
    end
    if (coef(14'h1fff) != ONE - 1) begin
      errors++;
    end
    if (rnd(ONE / 2) != 1 || rnd(ONE / 2 - 1) != 0 || rnd(-ONE / 2) != 0 || rnd(-ONE / 2 - 1) != -1) begin
      errors++;
    end
    if (sat(9000, 14) != 8191 || sat(-9000, 14) != -8192 || sat(100, 14) != 100) begin
      errors++;
    end
    if (bin_of(12'h800) != 0 || bin_of(12'h7ff) != 31 || bin_of(12'h000) != 16 || bin_of(12'hfff) != 15) begin
      errors++;
    end
    if (hist_view(14'h3fff) != (32'h3fff & ~((32'd1 << (14 - W)) - 1))) begin
      errors++;
    end

    // look-ahead: h0 = -0.5, h1..h7 = -1 give c_k = 0.5 and M = 0.5
    model = new();
    for (int p = 0; p < 16; p++) begin
      model.write_hist(0, p, field_of((p % 8 == 0) ? -ONE / 2 : -ONE));
    end
    for (int p = 0; p < 16; p++) begin
      if (model.prod[0][p] != ONE / 2 || model.prod[1][p] != 0) begin
        errors++;
      end
    end

    // zero residue coefficients, so z = x14
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 64; r++) begin
        model.write_coef(0, k, r, '0);
      end
    end

    // clipping case: Y[0] = 8000, f7[1] = 6000, f7[2] = 0
    for (int k = 0; k < 8; k++) begin
      data[12 * k +: 12] = 12'd250;
    end
    model.step(1, 0, data, 1, 0, '0, ov, od);
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != 1000 * (k + 1)) begin
        errors++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      data[12 * k +: 12] = (k < 4) ? 12'd188 : 12'd187;
    end
    model.step(1, 1, data, 1, 0, '0, ov, od);
    expect_y = '{4752, 5504, 6256, 7008, 7756, 8191, 8191, 8191};
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != expect_y[k]) begin
        errors++;
      end
    end
    data = '0;
    model.step(1, 0, data, 1, 0, '0, ov, od);
    // the look-ahead carries 0.5 * 6000 + 0.25 * 8000 past the clip
    expect_y = '{4096, 4096, 4096, 4096, 4096, 4096, 4096, 5000};
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != expect_y[k]) begin
        errors++;
      end
    end

    // the same with a hold between the clip and the zero block
    model.core_reset();
    for (int p = 0; p < 16; p++) begin
      model.write_hist(0, p, field_of((p % 8 == 0) ? -ONE / 2 : -ONE));
    end
    for (int k = 0; k < 8; k++) begin
      data[12 * k +: 12] = 12'd250;
    end
    model.step(1, 0, data, 1, 0, '0, ov, od);
    for (int k = 0; k < 8; k++) begin
      data[12 * k +: 12] = (k < 4) ? 12'd188 : 12'd187;
    end
    model.step(1, 1, data, 1, 0, '0, ov, od);
    model.step(0, 0, data, 1, 0, '0, ov, od);
    if (ov || od[111:98] != 14'd8191) begin
      errors++;
    end
    data = '0;
    model.step(1, 0, data, 1, 0, '0, ov, od);
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != 4096) begin
        errors++;
      end
    end

    // one residue step: a = 0.5, g = 0.25, r_old = 0, V = 100, x = 300
    model.core_reset();
    for (int r = 0; r < 64; r++) begin
      model.write_coef(1, 0, r, {field_of(ONE / 4), field_of(ONE / 2)});
    end
    data = '0;
    data[11:0] = 12'd100;
    model.step(1, 0, data, 1, 1, 8'h01, ov, od);
    // r = rnd(0.25 * 0) = 0, z = 400; row {0, bin(0)} = 16
    if (model.last_z[0] != 400 || model.acc_known[0][16]) begin
      errors++;
    end
    model.clear_lanes(8'h01);
    data[11:0] = 12'd300;
    model.step(1, 1, data, 1, 1, 8'h01, ov, od);
    data[11:0] = 12'd300;
    model.step(1, 0, data, 1, 1, 8'h01, ov, od);
    // phase 0: V = 100, r_old = 0, r = rnd(0.25 * 400) = 100, z = 1200 - 100
    if (model.last_z[0] != 1100) begin
      errors++;
    end
    if (model.acc_count[0][16] != 1 || model.acc_pole[0][16] != 24'd1 || model.acc_gain[0][16] != 24'd1) begin
      errors++;
    end
    data[11:0] = 12'hf00;
    model.step(1, 1, data, 1, 1, 8'h01, ov, od);
    // phase 8: V = 300, r_old = 0 (phase 8 first step), r = 0.25 * 1200 = 300,
    // z = -1024 - 300; gain sign differs from V so gain_acc steps down
    if (model.last_z[0] != -1324 || model.acc_gain[0][32 + 16 + 2] != 24'hffffff) begin
      errors++;
    end
    data[11:0] = 12'd0;
    model.step(1, 0, data, 1, 1, 8'h01, ov, od);
    // phase 0: V = 300, r_old = 100, r = rnd(0.5 * 100 + 0.25 * 1200) = 350, z = -350
    if (model.last_z[0] != -350 || model.acc_pole[0][18] != 24'hffffff || model.acc_gain[0][18] != 24'hffffff) begin
      errors++;
    end

    // hit count stops at 65,535, and the dropped update leaves the row alone
    model.acc_count[0][16] = 16'hfffe;
    model.step(1, 0, data, 1, 1, 8'h01, ov, od);
    if (model.hit_sat[0] != 0 || model.acc_count[0][16] != 16'hffff || model.repeat_half != 1) begin
      errors++;
    end
    model.step(1, 0, data, 1, 1, 8'h01, ov, od);
    if (model.hit_sat[0] != 1 || model.acc_count[0][16] != 16'hffff || model.acc_pole[0][16] != 24'd0) begin
      errors++;
    end

    return errors;
  endfunction

  // Hand-worked cases of the ECO 2 clamp; returns the number of mismatches.
  function automatic int clamp_self_test();
    seq_model model;
    int errors;
    bit ov;
    logic [111:0] od;
    logic [95:0] data;
    longint expect_y [8];

    errors = 0;
    model = new();
    model.output_clamp = 1;

    // uncorrected: x14 = -8192 leaves as -8191, the next values unchanged
    for (int k = 0; k < 8; k++) begin
      data[12 * k +: 12] = 12'(-2048 + k);
    end
    model.step(1, 0, data, 0, 0, '0, ov, od);
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != ((k == 0) ? -8191 : -8192 + 4 * k)) begin
        errors++;
      end
    end

    // the held block stays clamped
    model.step(0, 0, '0, 0, 0, '0, ov, od);
    if (ov || $signed(od[13:0]) != -8191) begin
      errors++;
    end

    // clipping case mirrored: Y[1] = -8192 leaves as -8191 but carries as -8192
    for (int p = 0; p < 16; p++) begin
      model.write_hist(0, p, field_of((p % 8 == 0) ? -ONE / 2 : -ONE));
    end
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 64; r++) begin
        model.write_coef(0, k, r, '0);
      end
    end
    data = {8{12'(-250)}};
    model.step(1, 0, data, 1, 0, '0, ov, od);
    for (int k = 0; k < 8; k++) begin
      data[12 * k +: 12] = (k < 4) ? 12'(-188) : 12'(-187);
    end
    model.step(1, 1, data, 1, 0, '0, ov, od);
    expect_y = '{-4752, -5504, -6256, -7008, -7756, -8191, -8191, -8191};
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != expect_y[k]) begin
        errors++;
      end
    end
    if (model.prev_y != -8192) begin
      errors++;
    end
    model.step(1, 0, '0, 1, 0, '0, ov, od);
    // 0.5 * -8192 from the carry; a clamped carry would give -4095
    expect_y = '{-4096, -4096, -4096, -4096, -4096, -4096, -4096, -5000};
    for (int k = 0; k < 8; k++) begin
      if ($signed(od[14 * k +: 14]) != expect_y[k]) begin
        errors++;
      end
    end

    return errors;
  endfunction

endpackage
