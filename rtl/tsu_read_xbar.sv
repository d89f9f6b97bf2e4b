// ----------------------------------------------------------------------------
// tsu_read_xbar.sv         Bank results and tags to assembly half-word ports
// ----------------------------------------------------------------------------

module tsu_read_xbar
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Bank results with their tags, end of stage R
  input  logic [11:0]  result_valid,
  input  read_tag_t    result_tag [NUM_BANKS],
  input  logic [15:0]  result [NUM_BANKS],

  // Assembly write ports, per line
  output logic [31:0]  write_enable [2][NUM_SLOTS],
  output logic [15:0]  write_data [2][NUM_CHANNELS],
  output logic [1:0]   write_late
);

  logic [11:0] line_valid [2];
  logic [11:0] line_read [2];
  logic [1:0]  line_slot [2][NUM_BANKS];
  logic [4:0]  line_channel [2][NUM_BANKS];
  logic [15:0] line_data [2][NUM_BANKS];
  logic [11:0] line_late [2];

  // --------------------------------------------------------------------------
  // X register
  // --------------------------------------------------------------------------

  // The bank results and their tags cross the die into this register, so
  // only the split by line stands in front of it. A shared result goes to
  // line 1's copy too, with line 1's slot and flags from the tag. A zero or late read leaves
  // the bank's capture register as it was, and line_read keeps that stale
  // word out of the data selects.
  //
  // Each line has its own copy of the register, which the layout places
  // beside that line's assembly. With one register for both lines, the
  // selects and their 1,280 outputs to the two assemblies ran across the
  // middle of the hub (layout run 018), while the copies take only the
  // 12 results and their tags to each side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid[0] <= '0;
      line_valid[1] <= '0;
      line_read[0]  <= '0;
      line_read[1]  <= '0;
    end
    else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        line_valid[0][bank] <= result_valid[bank] & ~result_tag[bank].line;
        line_valid[1][bank] <= result_valid[bank] & (result_tag[bank].line | result_tag[bank].shared);
        line_read[0][bank]  <= result_valid[bank] & ~result_tag[bank].line & ~(result_tag[bank].zero | result_tag[bank].late);
        line_read[1][bank]  <= result_valid[bank] & (result_tag[bank].line | result_tag[bank].shared) & ~(result_tag[bank].zero | result_tag[bank].late);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 2; line++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        line_slot[line][bank]    <= (line == 1 && result_tag[bank].shared) ? result_tag[bank].shared_slot : result_tag[bank].slot;
        line_channel[line][bank] <= result_tag[bank].channel;
        line_data[line][bank]    <= result[bank];
        line_late[line][bank]    <= result_tag[bank].late;
      end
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
          if (line_read[line][bank] && line_channel[line][bank] == 5'(channel)) begin
            write_data[line][channel] = write_data[line][channel] | line_data[line][bank];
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
          if (line_valid[line][bank] && line_slot[line][bank] == 2'(slot)) begin
            write_enable[line][slot][line_channel[line][bank]] = 1'b1;
          end
        end
      end
    end
  end

  // Late results
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      write_late[line] = |(line_valid[line] & line_late[line]);
    end
  end

endmodule
