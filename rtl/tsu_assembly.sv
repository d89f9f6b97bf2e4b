// ----------------------------------------------------------------------------
// tsu_assembly.sv          Focal-point slots and output stream of one line
// ----------------------------------------------------------------------------

module tsu_assembly
  import tsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Crossbar
  input  logic [31:0]   write_enable [NUM_SLOTS],
  input  logic [15:0]   write_data [NUM_CHANNELS],
  input  logic          write_late,

  // Line controller
  output logic          slot_free,
  output logic [1:0]    slot_next,
  input  logic          slot_take,
  output logic          beat1_done,
  output logic          late_seen,

  // Output stream
  output logic          fp_valid,
  output logic          fp_last,
  output logic [255:0]  fp_data,
  input  logic          fp_ready
);

  logic [15:0] half_word [NUM_SLOTS][NUM_CHANNELS];
  logic [31:0] filled [NUM_SLOTS];
  logic [2:0]  busy;
  logic [1:0]  take_slot;
  logic [2:0]  head;
  logic        beat;
  logic [2:0]  next_head;
  logic        next_beat;
  logic        handshake;

  // Output select copies, one for each 32 data bits
  localparam int DATA_COPIES = 8;

  logic [DATA_COPIES-1:0] data_beat;
  logic [2:0]             data_head [DATA_COPIES];

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : gen_slot
    for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : gen_channel
      logic        half_clk;
      logic [15:0] value;

      tsu_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[slot][channel]),
        .scan_en   (scan_en),
        .clk_gated (half_clk)
      );

      always_ff @(posedge half_clk) begin
        value <= write_data[channel];
      end

      assign half_word[slot][channel] = value;
    end
  end

  // Fill tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        filled[slot] <= '0;
      end
    end
    else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (slot_take && take_slot == 2'(slot)) begin
          filled[slot] <= '0;
        end
        else begin
          filled[slot] <= filled[slot] | write_enable[slot];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------

  assign slot_free = ~busy[take_slot];
  assign slot_next = take_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= '0;
      take_slot <= '0;
    end
    else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (slot_take && take_slot == 2'(slot)) begin
          busy[slot] <= 1'b1;
        end
        else if (handshake && beat && head[slot]) begin
          busy[slot] <= 1'b0;
        end
      end

      if (slot_take) begin
        take_slot <= (take_slot == 2'd2) ? 2'd0 : take_slot + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  // The head slot is kept one-hot so that the output select needs no decode.
  // A freed slot keeps its fill bits until it is taken again, so busy
  // qualifies the valid.
  always_comb begin
    fp_valid = 1'b0;

    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (head[slot]) begin
        fp_valid = fp_valid | (busy[slot] & (beat ? &filled[slot][31:16] : &filled[slot][15:0]));
      end
    end
  end

  // Each pair of half-words takes its beat and head from a copy of its own.
  // fp_data leaves without an output register, and a single beat and head
  // driving all 768 select points missed the output delay at ss.
  always_comb begin
    fp_data = '0;

    for (int copy = 0; copy < DATA_COPIES; copy++) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (data_head[copy][slot]) begin
          for (int index = 2 * copy; index < 2 * copy + 2; index++) begin
            fp_data[16*index +: 16] = fp_data[16*index +: 16]
                                    | (data_beat[copy] ? half_word[slot][16 + index] : half_word[slot][index]);
          end
        end
      end
    end
  end

  assign fp_last   = beat;
  assign handshake = fp_valid & fp_ready;

  // The done pulse comes straight from the handshake, so fp_ready (4 ns input
  // delay) reaches the line controller counters in the same cycle.
  assign beat1_done = handshake & beat;

  // Beat and head slot, and their copies for the data selects
  assign next_beat = handshake ? ~beat : beat;
  assign next_head = (handshake && beat) ? {head[1:0], head[2]} : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= 1'b0;
      head      <= 3'b001;
      data_beat <= '0;
      data_head <= '{default: 3'b001};
      late_seen <= 1'b0;
    end
    else begin
      beat      <= next_beat;
      head      <= next_head;
      data_beat <= {DATA_COPIES{next_beat}};
      data_head <= '{default: next_head};
      late_seen <= write_late;
    end
  end

endmodule
