// ----------------------------------------------------------------------------
// tsu_lane_rx.sv           Lane receiver and 16-word elastic buffer
// ----------------------------------------------------------------------------

module tsu_lane_rx (
  // Lane pins
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_marker,
  input  logic        lane_valid,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        test_mode,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_gap,
  output logic        head_marker,
  output logic [31:0] head_data,
  output logic        lane_up
);

  localparam int DEPTH = 16;

  logic        core_up;
  logic        rx_side_in_n;
  logic        rx_side_rst_n;
  logic        lane_catch_n;

  logic [31:0] input_data;
  logic        input_marker;
  logic        input_valid;

  logic [33:0] buffer [DEPTH];

  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_sync;
  logic        write_enable;
  logic        full;
  logic        gap_pending;

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_sync;
  logic        empty;
  logic        take;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The lane pin resets both sides of the lane, and the core reset resets
  // the rx side too. The rx side takes either through its own reset
  // synchronizer. The core reset reaches it from core_up, a register of the
  // lane's core side that the core's synchronized reset clears, so that the
  // core_rst_n pin feeds only the core's own synchronizer and no path from
  // it crosses the die. With test_mode high the pin alone passes, because
  // core_up sits in a scan chain.
  //
  // The core side catches the lane pin in u_core_reset_sync, which is
  // asserted asynchronously, so that a pulse of any width is seen, and
  // released two core edges after the pin. The 2-flop synchronizer
  // u_lane_up_sync turns that into lane_up, and the core side's registers
  // are cleared synchronously while lane_up is low. Their only asynchronous
  // reset is the core's own, so no register of the core domain sees an edge
  // of a lane reset inside a cycle.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_up <= 1'b0;
    end
    else begin
      core_up <= 1'b1;
    end
  end

  assign rx_side_in_n = rx_rst_n & (core_up | test_mode);

  tsu_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_side_in_n),
    .test_mode (test_mode),
    .rst_out_n (rx_side_rst_n)
  );

  tsu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_catch_n)
  );

  tsu_sync #(
    .WIDTH (1)
  ) u_lane_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (lane_catch_n),
    .q     (lane_up)
  );

  // --------------------------------------------------------------------------
  // Write side, rx_clk
  // --------------------------------------------------------------------------

  // Input registers at the pins
  always_ff @(posedge rx_clk) begin
    input_data   <= lane_data;
    input_marker <= lane_marker;
  end

  always_ff @(posedge rx_clk or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= lane_valid;
    end
  end

  // Full when the write pointer is one lap ahead of the read pointer
  assign full               = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_enable       = input_valid & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  // A word that finds the buffer full is dropped, and the next stored word
  // carries the gap bit so that the loss reaches the deskew in order.
  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      buffer[write_pointer[3:0]] <= {gap_pending, input_marker, input_data};
    end
  end

  always_ff @(posedge rx_clk or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      gap_pending   <= 1'b0;
    end
    else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        gap_pending   <= 1'b0;
      end
      else if (input_valid) begin
        gap_pending <= 1'b1;
      end
    end
  end

  tsu_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (rx_side_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Read side, core_clk
  // --------------------------------------------------------------------------

  tsu_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // The head register is refilled in the cycle it is popped. Buffer words are
  // read across the clock boundary only once the synchronized write pointer
  // shows them, two core edges after they were written. While lane_up is low
  // nothing is taken. The rx side's pointer returns to 0 at the lane reset,
  // after the pins, so the synchronized pointer can show that jump no
  // earlier than lane_up falls.
  assign empty             = read_gray == write_gray_sync;
  assign take              = lane_up & ~empty & (~head_valid | pop);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge core_clk) begin
    if (take) begin
      {head_gap, head_marker, head_data} <= buffer[read_pointer[3:0]];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      head_valid   <= 1'b0;
    end
    else if (!lane_up) begin
      read_pointer <= '0;
      read_gray    <= '0;
      head_valid   <= 1'b0;
    end
    else begin
      if (take) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        head_valid   <= 1'b1;
      end
      else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
