// ----------------------------------------------------------------------------
// tsu_sram_512x32.sv       Bank SRAM, two ports
// ----------------------------------------------------------------------------

module tsu_sram_512x32 (
  input  logic        clk,

  // Port 0, read and write
  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // Port 1, read
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1,

  input  logic        scan_en
);

  logic select0_n;
  logic select1_n;
  logic write0_n;

  // Chip selects are held off during scan shift so that shifting never
  // writes or reads the array.
  assign select0_n = ~(cs0 & ~scan_en);
  assign select1_n = ~(cs1 & ~scan_en);
  assign write0_n  = ~we0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
