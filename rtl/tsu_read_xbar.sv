// ----------------------------------------------------------------------------
// tsu_read_xbar.sv         Bank results to assembly half-word ports
// ----------------------------------------------------------------------------

module tsu_read_xbar
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Bank capture registers
  input  logic [11:0]  result_valid,
  input  read_result_t result [NUM_BANKS],

  // Assembly write ports, per line
  output logic [31:0]  write_enable [2][NUM_SLOTS],
  output logic [15:0]  write_data [2][NUM_CHANNELS],
  output logic [1:0]   write_late
);

  logic [11:0] line_valid [2];
  logic [1:0]  result_slot [NUM_BANKS];
  logic [4:0]  result_channel [NUM_BANKS];
  logic [15:0] result_data [NUM_BANKS];
  logic [11:0] result_late;

  // --------------------------------------------------------------------------
  // X register
  // --------------------------------------------------------------------------

  // The bank results cross the die into this register, so no logic is placed
  // in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid[0] <= '0;
      line_valid[1] <= '0;
    end
    else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        line_valid[0][bank] <= result_valid[bank] & ~result[bank].line;
        line_valid[1][bank] <= result_valid[bank] & result[bank].line;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      result_slot[bank]    <= result[bank].slot;
      result_channel[bank] <= result[bank].channel;
      result_data[bank]    <= result[bank].data;
      result_late[bank]    <= result[bank].late;
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  // One data select per channel and line is enough. A queued read waits at
  // most seven cycles after its group is accepted, and the same channel of
  // the next focal point is accepted at least eight cycles later, so two
  // results for one channel and line never arrive together. At most one bank
  // matches, which lets every select be an AND-OR.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        write_data[line][channel] = '0;

        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (line_valid[line][bank] && result_channel[bank] == 5'(channel)) begin
            write_data[line][channel] = write_data[line][channel] | result_data[bank];
          end
        end
      end
    end
  end

  // Slot enables are decoded apart from the data, which keeps the clock gate
  // enables short.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        write_enable[line][slot] = '0;

        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (line_valid[line][bank] && result_slot[bank] == 2'(slot)) begin
            write_enable[line][slot][result_channel[bank]] = 1'b1;
          end
        end
      end
    end
  end

  // Late results
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      write_late[line] = |(line_valid[line] & result_late);
    end
  end

endmodule
