// ----------------------------------------------------------------------------
// tsu_reset_sync.sv        Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module tsu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_meta;
  logic stage_q;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_meta <= 1'b0;
      stage_q    <= 1'b0;
    end
    else begin
      stage_meta <= 1'b1;
      stage_q    <= stage_meta;
    end
  end

  // In scan shift both stages sit in a chain and may shift a zero. The pin,
  // which the tester holds inactive, is passed instead so that shifting
  // never resets the flops of this domain.
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (stage_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
