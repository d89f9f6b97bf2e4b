// ----------------------------------------------------------------------------
// tsu_bank.sv              Sample bank with its port registers
// ----------------------------------------------------------------------------

module tsu_bank
  import tsu_pkg::*;
  import tsu_bank_offset_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write broadcast
  input  logic         broadcast_valid,
  input  logic [2:0]   broadcast_word,
  input  frame_t       broadcast_frame,
  input  logic [127:0] broadcast_data,

  // Read port from the hub, stage P
  input  logic         grant_select,
  input  logic [8:0]   grant_row,
  input  logic         grant_half,

  // Capture register, end of stage R
  output logic [15:0]  result
);

  logic        port_enable;

  logic [3:0]  lane_match;
  logic [4:0]  match_channel;
  logic [31:0] match_data;
  logic        write_select;
  logic [8:0]  write_row;
  logic [31:0] write_data;

  logic        read_select;
  logic [8:0]  read_row;
  logic        read_half;

  logic        access_valid;
  logic        data_valid;
  logic        data_half;

  logic [31:0] read_data;
  logic [31:0] port0_read_unused;

  // --------------------------------------------------------------------------
  // Port enable
  // --------------------------------------------------------------------------

  // Port address, data and write-enable registers have no reset, and both
  // chip selects pass through this flop. A reset can then cut an access that
  // is already addressed but never moves its address or data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end
    else begin
      port_enable <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Lane select. The offset table puts the four words of one cycle in four
  // different banks, so at most one lane matches.
  always_comb begin
    match_channel = '0;
    match_data    = '0;

    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] channel;
      logic [4:0] target;

      channel = {2'(lane), broadcast_word};
      target  = 5'(BANK_OFFSET[channel]) + 5'(broadcast_frame.pos);
      if (target >= 5'd12) begin
        target = target - 5'd12;
      end

      lane_match[lane] = broadcast_valid && target == 5'(BANK);
      if (lane_match[lane]) begin
        match_channel = match_channel | channel;
        match_data    = match_data | broadcast_data[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_select <= |lane_match;

    if (|lane_match) begin
      write_row  <= {match_channel, broadcast_frame.block[3:0]};
      write_data <= match_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read port, stage P
  // --------------------------------------------------------------------------

  // Zero and late reads arrive with chip select off. The hub keeps their
  // tags and zeroes their results.
  always_ff @(posedge clk) begin
    read_select <= grant_select;

    if (grant_select) begin
      read_row  <= grant_row;
      read_half <= grant_half;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  tsu_sram_512x32 u_sram (
    .clk     (clk),
    .cs0     (write_select & port_enable),
    .we0     (1'b1),
    .addr0   (write_row),
    .wdata0  (write_data),
    .rdata0  (port0_read_unused),
    .cs1     (read_select & port_enable),
    .addr1   (read_row),
    .rdata1  (read_data),
    .scan_en (scan_en)
  );

  // --------------------------------------------------------------------------
  // Stage R and capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (access_valid) begin
      data_half <= read_half;
    end
  end

  // Read data arrives after the falling edge, so this register has half a
  // period and sits beside the macro.
  always_ff @(posedge clk) begin
    if (data_valid) begin
      result <= data_half ? read_data[31:16] : read_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end
    else begin
      access_valid <= grant_select;
      data_valid   <= access_valid;
    end
  end

endmodule
