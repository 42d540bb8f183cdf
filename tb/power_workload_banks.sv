// Random bank contents for the workload run of the power estimate, bound into the bench
module power_workload_banks;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  `include "power_banks.svh"

  // The bench leaves set 0 and the unwritten rows unknown, where silicon holds some
  // value, and the unknown read data would keep the logic behind it from counting.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fill_banks();
  end

endmodule

bind cardigan_seq_tb power_workload_banks power_banks ();
