// ----------------------------------------------------------------------------
// tsu_tb_pkg.sv            Profiles and scoreboard of the TSU testbench
// ----------------------------------------------------------------------------

package tsu_tb_pkg;

  import tsu_ref_pkg::*;
  import tsu_bank_offset_pkg::BANK_OFFSET;

  localparam int NUM_BANKS = 12;

  typedef bit [31:0] profile_t [PROFILE_WORDS];

  // One focal point as it left the stream
  typedef struct {
    bit [255:0] data0;
    bit [255:0] data1;
    longint     cycle0;
    longint     cycle1;
    real        time0;
    real        time1;
  } focal_t;

  // ==========================================================================
  // Coefficient profiles
  // ==========================================================================

  class tsu_tb_profiles;

    static function bit [31:0] delay_word(real samples);
      return 32'($rtoi(samples * 32768.0 + 0.5));
    endfunction

    static function bit [31:0] step_word(real slope, int curve);
      bit [15:0] slope_field;
      bit [15:0] curve_field;
      slope_field = 16'($rtoi(slope * 4096.0 + (slope >= 0 ? 0.5 : -0.5)));
      curve_field = 16'(curve);
      return {slope_field, curve_field};
    endfunction

    // Steered delays: a gradient across the channels, a focusing bow, a
    // slope per focal point and a second difference that varies by channel
    static function profile_t steered(real gradient, real base, real bow, real slope, int curve);
      profile_t words;
      real      position;
      real      delay;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        position = (c - 15.5) / 15.5;
        delay = base + bow * position * position;
        delay += gradient >= 0 ? gradient * c : gradient * (c - 31);
        words[2 * c]     = delay_word(delay + 0.003 * c);
        words[2 * c + 1] = step_word(slope - 0.04 * position * position, curve + (c % 7) - 3);
      end
      return words;
    endfunction

    // Channel c reads the even sample of frame F0 + offset[c], moving by slope
    static function profile_t frames(int offset [NUM_CHANNELS], real slope);
      profile_t words;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        words[2 * c]     = delay_word(2.0 * offset[c]);
        words[2 * c + 1] = step_word(slope, 0);
      end
      return words;
    endfunction

    static function int bank_of(int channel, int frame_number);
      return (BANK_OFFSET[channel] + frame_number % 12) % NUM_BANKS;
    endfunction

    // Offsets of 0 to 3 frames for the channels listed, so that they all
    // fall in different banks; returns 0 if there are none
    static function bit distinct(int marker_number, int channel [$], ref int offset [NUM_CHANNELS]);
      bit used [NUM_BANKS];
      bit clash;
      int bank;
      for (int code = 0; code < (1 << (2 * channel.size())); code++) begin
        used  = '{default: 0};
        clash = 0;
        for (int i = 0; i < channel.size() && !clash; i++) begin
          bank = bank_of(channel[i], marker_number + ((code >> (2 * i)) & 3));
          clash = used[bank];
          used[bank] = 1;
        end
        if (!clash) begin
          for (int i = 0; i < channel.size(); i++)
            offset[channel[i]] = (code >> (2 * i)) & 3;
          return 1;
        end
      end
      return 0;
    endfunction

    // Every group of one line in four different banks
    static function bit spread(int marker_number, ref int offset [NUM_CHANNELS]);
      int channel [$];
      for (int g = 0; g < NUM_CHANNELS / 4; g++) begin
        channel = '{4 * g, 4 * g + 1, 4 * g + 2, 4 * g + 3};
        if (!distinct(marker_number, channel, offset))
          return 0;
      end
      return 1;
    endfunction

    // Two lines that run in step, on profiles of their own: group g of both
    // lines, eight requests in one cycle, in eight different banks. Both
    // lines read a channel in different frames, so no member is shared.
    static function bit in_step(int marker_number, ref int offset0 [NUM_CHANNELS],
                                ref int offset1 [NUM_CHANNELS]);
      bit used [NUM_BANKS];
      bit clash;
      bit found;
      int bank;
      for (int g = 0; g < NUM_CHANNELS / 4; g++) begin
        found = 0;
        for (int code = 0; code < (1 << 16) && !found; code++) begin
          used  = '{default: 0};
          clash = 0;
          for (int i = 0; i < 8 && !clash; i++) begin
            bank = bank_of(4 * g + i % 4, marker_number + ((code >> (2 * i)) & 3));
            clash = used[bank];
            used[bank] = 1;
          end
          if (!clash) begin
            for (int i = 0; i < 4; i++) begin
              offset0[4 * g + i] = (code >> (2 * i)) & 3;
              offset1[4 * g + i] = (code >> (2 * i + 8)) & 3;
            end
            found = 1;
          end
        end
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    // Delays on a straight line across the channels, n(c) = gradient / 64
    // x (c - pivot) + base samples, as floor(n x 2^15), and one SLOPE and
    // CURVE word for every channel
    static function profile_t ramp(int gradient, int pivot, real base, bit [31:0] step);
      profile_t words;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        words[2 * c]     = 32'($rtoi($floor((real'(gradient * (c - pivot)) / 64.0 + base) * 32768.0)));
        words[2 * c + 1] = step;
      end
      return words;
    endfunction

    // Frames from the marker frame on that count focal points of a profile
    // read, the newest included
    static function int frames_read(profile_t words, int count);
      int samples [];
      int frames;
      frames = 0;
      sample_indices(words, count, samples);
      foreach (samples[i])
        if (samples[i] / 2 + 1 > frames)
          frames = samples[i] / 2 + 1;
      return frames;
    endfunction

    // Offsets of 0 to 11 frames that send every channel to one bank
    static function void crowd(int marker_number, int bank, ref int offset [NUM_CHANNELS]);
      for (int c = 0; c < NUM_CHANNELS; c++)
        offset[c] = ((bank - BANK_OFFSET[c] - marker_number % 12) % NUM_BANKS + 2 * NUM_BANKS) % NUM_BANKS;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class tsu_tb_scoreboard;

    tsu_ref_model model;

    // Status bits that zeros of the lines make certain, or allow
    bit [31:0]    flags_must;
    bit [31:0]    flags_may;
    int           checked_halves;
    int           checked_zeros;
    int           late_zeros [NUM_LINES];
    int           mismatched_halves;
    string        messages [$];

    function new(tsu_ref_model model);
      this.model = model;
    endfunction

    function void report(string message);
      messages.push_back(message);
    endfunction

    static function bit [15:0] half_of(focal_t focal, int c);
      return c < 16 ? focal.data0[16 * c +: 16] : focal.data1[16 * (c - 16) +: 16];
    endfunction

    static function string describe(half_expect_t want);
      case (want.kind)
        EXPECT_VALUE:  return $sformatf("0x%04x", want.value);
        EXPECT_ZERO:   return "a zero read";
        EXPECT_EITHER: return $sformatf("0x%04x or a zero read", want.value);
        default:       return "nothing, the frame was never written";
      endcase
    endfunction

    // Flags that a zero half-word allows, and the one it proves
    function void account_zero(int line, half_expect_t want);
      bit [31:0] bits;
      int        count;
      bit        free;
      bits  = 0;
      count = 0;
      free  = 0;
      if (want.may_late) begin
        bits[STATUS_LATE + line] = 1;
        count++;
        late_zeros[line]++;
      end
      if (want.may_limit)
        case (want.limit_reason)
          LIMIT_ALIGN_LOST: begin
            bits[STATUS_ALIGN_LOST + line] = 1;
            count++;
          end
          LIMIT_ENDED: begin
            bits[STATUS_ENDED + line] = 1;
            count++;
          end
          default: free = 1;
        endcase
      flags_may |= bits;
      if (count == 1 && !free)
        flags_must |= bits;
    endfunction

    // Compare the focal points of a line with one run of the model.
    // expected_count below zero allows any count up to the run's own.
    function void check_run(int line, tsu_ref_run run, focal_t seen [$], int expected_count);
      half_expect_t want;
      bit [15:0]    value;
      real          early_ns;
      int           reports;
      int           zeros;
      bit           mismatch;

      reports = 0;
      zeros   = 0;

      if (!run.bound) begin
        if (seen.size() != 0)
          report($sformatf("line %0d: %0d focal points from a line that never bound", line, seen.size()));
        return;
      end
      if (expected_count >= 0 && seen.size() != expected_count)
        report($sformatf("line %0d: %0d focal points, expected %0d", line, seen.size(), expected_count));
      if (seen.size() > run.count)
        report($sformatf("line %0d: %0d focal points, the count is %0d", line, seen.size(), run.count));

      for (int k = 0; k < seen.size() && k < run.count; k++) begin
        early_ns = k >= 3 ? seen[k - 3].time1 : run.bind_ns;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          want  = model.expect_half(run, k, c, early_ns, c < 16 ? seen[k].time0 : seen[k].time1);
          value = half_of(seen[k], c);
          checked_halves++;
          if (value == 0) begin
            zeros++;
            account_zero(line, want);
          end

          case (want.kind)
            EXPECT_VALUE:  mismatch = value != want.value;
            EXPECT_ZERO:   mismatch = value != 0;
            EXPECT_EITHER: mismatch = value != 0 && value != want.value;
            default:       mismatch = 1;
          endcase
          if (mismatch) begin
            reports++;
            if (reports <= 6)
              report($sformatf("line %0d focal point %0d channel %0d: 0x%04x, expected %s (frame %0d half %0d)",
                               line, k, c, value, describe(want), model.number_of(want.frame), want.half));
          end
        end
      end
      if (reports > 6)
        report($sformatf("line %0d: %0d more half-words differ", line, reports - 6));
      checked_zeros += zeros;
      mismatched_halves += reports;
      $display("line %0d: %0d focal points checked, %0d zero half-words", line, seen.size(), zeros);
    endfunction

    // Beats of a conflict-free line with fp_ready high: beat 1 four cycles
    // after beat 0, and a focal point every eight cycles
    function void check_spacing(int line, focal_t seen [$]);
      for (int k = 0; k < seen.size(); k++) begin
        if (seen[k].cycle1 - seen[k].cycle0 != 4)
          report($sformatf("line %0d focal point %0d: beat 1 %0d cycles after beat 0, expected 4",
                           line, k, seen[k].cycle1 - seen[k].cycle0));
        if (k > 0 && seen[k].cycle1 - seen[k - 1].cycle1 != 8)
          report($sformatf("line %0d focal point %0d: %0d cycles after the previous one, expected 8",
                           line, k, seen[k].cycle1 - seen[k - 1].cycle1));
      end
    endfunction

  endclass

endpackage
