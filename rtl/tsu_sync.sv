// ----------------------------------------------------------------------------
// tsu_sync.sv              Two-flop synchronizer
// ----------------------------------------------------------------------------

module tsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= '0;
      sync_q    <= '0;
    end
    else begin
      sync_meta <= d;
      sync_q    <= sync_meta;
    end
  end

  assign q = sync_q;

endmodule
