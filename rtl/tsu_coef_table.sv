// ----------------------------------------------------------------------------
// tsu_coef_table.sv        Coefficient table of one line
// ----------------------------------------------------------------------------

module tsu_coef_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access, SRAM port 0
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic        table_refused,
  output logic [31:0] table_rdata,

  // Line state for the write refusal
  input  logic        line_busy,
  input  logic [1:0]  line_profile,

  // Seed reads, SRAM port 1
  input  logic        seed_read,
  input  logic [7:0]  seed_addr,
  output logic        seed_valid,
  output logic [5:0]  seed_index,
  output logic [31:0] seed_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Address, data, write enable and chip select registers have no reset, so
  // that a reset never changes them under an active chip select. The enable
  // flop holds both chip selects off from reset until the first clock after.
  logic        refuse;
  logic        sram_enable;
  logic        cs0_q;
  logic        we0_q;
  logic [7:0]  addr0_q;
  logic [31:0] wdata0_q;
  logic        cs1_q;
  logic [7:0]  addr1_q;

  assign refuse = table_write & line_busy & (table_addr[7:6] == line_profile);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cs0_q    <= table_request & ~refuse;
    we0_q    <= table_write;
    addr0_q  <= table_addr;
    wdata0_q <= table_wdata;
    cs1_q    <= seed_read;
    addr1_q  <= seed_addr;
  end

  logic [31:0] rdata0;
  logic [31:0] rdata1;

  tsu_sram_256x32 u_sram (
    .clk     (clk),
    .cs0     (cs0_q & sram_enable),
    .we0     (we0_q),
    .addr0   (addr0_q),
    .wdata0  (wdata0_q),
    .rdata0  (rdata0),
    .cs1     (cs1_q & sram_enable),
    .addr1   (addr1_q),
    .rdata1  (rdata1),
    .scan_en (scan_en)
  );

  // ==========================================================================
  // Access tracking
  // ==========================================================================

  logic       read0_sampled;
  logic       read0_capture;
  logic       read1_sampled;
  logic       read1_capture;
  logic [5:0] index1_sampled;
  logic [5:0] index1_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done    <= 1'b0;
      table_refused <= 1'b0;
      read0_sampled <= 1'b0;
      read0_capture <= 1'b0;
      read1_sampled <= 1'b0;
      read1_capture <= 1'b0;
      seed_valid    <= 1'b0;
    end else begin
      table_refused <= table_request & refuse;
      read0_sampled <= table_request & ~table_write;
      read0_capture <= read0_sampled;
      table_done    <= (table_request & table_write) | read0_capture;
      read1_sampled <= seed_read;
      read1_capture <= read1_sampled;
      seed_valid    <= read1_capture;
    end
  end

  always_ff @(posedge clk) begin
    index1_sampled <= seed_addr[5:0];
    index1_capture <= index1_sampled;
    seed_index     <= index1_capture;
  end

  // Read data leaves the SRAM after the falling edge, so the capture
  // registers take it every cycle without an enable on that half-cycle path.
  always_ff @(posedge clk) begin
    table_rdata <= rdata0;
    seed_data   <= rdata1;
  end

endmodule
