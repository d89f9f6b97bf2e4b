// ----------------------------------------------------------------------------
// tsu_ref_pkg.sv           Reference model of the TSU
// ----------------------------------------------------------------------------

package tsu_ref_pkg;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int NUM_LANES      = 4;
  localparam int NUM_CHANNELS   = 32;
  localparam int NUM_LINES      = 2;
  localparam int WORDS_PER_LANE = 8;
  localparam int PROFILE_WORDS  = 64;
  localparam int TABLE_WORDS    = 256;
  localparam int MAX_SKEW       = 8;

  // Frame arithmetic is done on absolute 64-bit frame counts
  localparam longint FRAME_COUNT  = 49152;
  localparam longint SAMPLE_COUNT = 98304;
  localparam longint LATE_AGE     = 186;
  localparam longint EXPIRE_AGE   = 8192;
  localparam longint HISTORY      = 16384;

  // Status register bits
  localparam int STATUS_SKEW_ERROR    = 4;
  localparam int STATUS_MARKER_ERROR  = 5;
  localparam int STATUS_LANE_RESET    = 6;
  localparam int STATUS_LATE          = 8;
  localparam int STATUS_ALIGN_LOST    = 10;
  localparam int STATUS_ENDED         = 12;
  localparam int STATUS_TABLE_REFUSED = 14;
  localparam int STATUS_ALIGNED       = 16;

  typedef enum int {
    LIMIT_ALIGN_LOST,
    LIMIT_ENDED,
    LIMIT_ABORT
  } limit_reason_e;

  typedef enum int {
    EXPECT_VALUE,
    EXPECT_ZERO,
    EXPECT_EITHER,
    EXPECT_UNKNOWN
  } expect_kind_e;

  // One output half-word as the model sees it
  typedef struct {
    expect_kind_e  kind;
    bit [15:0]     value;
    longint        frame;
    bit            half;
    bit            may_late;
    bit            may_limit;
    limit_reason_e limit_reason;
  } half_expect_t;

  // Frame counter after a completed frame, for the age bounds
  typedef struct {
    real    time_ns;
    longint frame;
  } frame_step_t;

  // ==========================================================================
  // Delay recursion
  // ==========================================================================

  function automatic longint wrap25(longint value);
    longint masked;
    masked = value & 64'h1FF_FFFF;
    if (masked[24])
      masked = masked - 64'h200_0000;
    return masked;
  endfunction

  function automatic longint sign16(bit [15:0] value);
    return longint'($signed(value));
  endfunction

  // Sample index n of every focal point and channel, in the order k * 32 + c
  function automatic void sample_indices(input bit [31:0] words [PROFILE_WORDS],
                                         input int count,
                                         output int samples []);
    longint delay [NUM_CHANNELS];
    longint slope [NUM_CHANNELS];
    longint curve [NUM_CHANNELS];
    longint whole;

    samples = new [count * NUM_CHANNELS];

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      delay[c] = longint'(words[2 * c]) * 32 + (64'd1 << 19);
      slope[c] = wrap25(sign16(words[2 * c + 1][31:16]) * 256);
      curve[c] = sign16(words[2 * c + 1][15:0]);
    end

    for (int k = 0; k < count; k++)
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        whole = delay[c] >>> 20;
        whole = whole % SAMPLE_COUNT;
        if (whole < 0)
          whole += SAMPLE_COUNT;
        samples[k * NUM_CHANNELS + c] = int'(whole);
        delay[c] = delay[c] + slope[c];
        slope[c] = wrap25(slope[c] + curve[c]);
      end
  endfunction

  // ==========================================================================
  // One start of one line
  // ==========================================================================

  class tsu_ref_run;

    int            line;
    int            profile;
    int            count;
    bit [31:0]     words [PROFILE_WORDS];
    int            samples [];

    // Binding
    bit            bound;
    longint        marker_frame;
    int            marker_number;
    real           bind_ns;

    // Limit of readable frames
    bit            limit_set;
    bit            limit_open;
    longint        limit_low;
    longint        limit_high;
    limit_reason_e limit_reason;

    // Ends
    bit            aborted;
    bit            active;

    // Frame range of each focal point, for the expiry bounds
    longint        frame_min [];
    longint        frame_max [];
    longint        oldest_upto [];
    longint        newest_before [];

    function new(int line, int profile, int count, bit [31:0] words [PROFILE_WORDS]);
      this.line     = line;
      this.profile  = profile;
      this.count    = count;
      this.words    = words;
      this.active   = 1;
      sample_indices(words, count, samples);
    endfunction

    // Signed frame offset from the bound marker frame
    function longint frame_offset(int k, int c);
      longint offset;
      offset = samples[k * NUM_CHANNELS + c] >> 1;
      if (offset >= FRAME_COUNT / 2)
        offset -= FRAME_COUNT;
      return offset;
    endfunction

    function longint frame_of(int k, int c);
      return marker_frame + frame_offset(k, c);
    endfunction

    function bit half_of(int k, int c);
      return samples[k * NUM_CHANNELS + c][0];
    endfunction

    function void bind_marker(longint frame, int number, real time_ns);
      bound         = 1;
      marker_frame  = frame;
      marker_number = number;
      bind_ns       = time_ns;
      frame_min     = new [count];
      frame_max     = new [count];
      for (int k = 0; k < count; k++) begin
        frame_min[k] = frame_of(k, 0);
        frame_max[k] = frame_of(k, 0);
        for (int c = 1; c < NUM_CHANNELS; c++) begin
          if (frame_of(k, c) < frame_min[k])
            frame_min[k] = frame_of(k, c);
          if (frame_of(k, c) > frame_max[k])
            frame_max[k] = frame_of(k, c);
        end
      end

      // Running bounds of the line's last requested frame
      oldest_upto   = new [count];
      newest_before = new [count];
      for (int k = 0; k < count; k++) begin
        oldest_upto[k]   = k == 0 ? marker_frame : oldest_upto[k - 1];
        newest_before[k] = k == 0 ? marker_frame : newest_before[k - 1];
        if (frame_min[k] < oldest_upto[k])
          oldest_upto[k] = frame_min[k];
        if (k > 0 && frame_max[k - 1] > newest_before[k])
          newest_before[k] = frame_max[k - 1];
      end
    endfunction

    function void set_limit(longint low, longint high, bit open, limit_reason_e reason);
      if (limit_set)
        return;
      limit_set    = 1;
      limit_open   = open;
      limit_low    = low;
      limit_high   = high;
      limit_reason = reason;
    endfunction

    // First focal point that needs a frame at or after the given one
    function int first_needing(longint frame);
      for (int k = 0; k < count; k++)
        if (frame_max[k] >= frame)
          return k;
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Lane words not yet taken by the deskew
  // ==========================================================================

  class tsu_ref_lane;
    bit [32:0] words [$];
  endclass

  // ==========================================================================
  // Whole block
  // ==========================================================================

  class tsu_ref_model;

    // Deskew
    tsu_ref_lane lanes [NUM_LANES];
    bit          aligned;
    bit          waiting [NUM_LANES];
    int          discards [NUM_LANES];
    int          word_index;
    bit [31:0]   frame_words [NUM_CHANNELS];

    // Heads of a marker error stay in the buffers and are searched again
    bit          keep_error_heads = 1;

    // A marker that arrives this long before a START may still bind
    real         start_margin_ns = 16 * 9.523;

    // Frame counter, absolute, and its offset to the block's numbers
    longint      frame_next;
    int          frame_offset;
    longint      frame_first;
    frame_step_t steps [$];
    real         lag_ns = 400.0;

    // Frame count after a lane reset or an overflow, until FRAME is read
    bit          counting_lost;
    bit          uncertain;
    longint      uncertain_low;
    longint      uncertain_high;

    // Stored frames
    bit [31:0]   history [HISTORY][NUM_CHANNELS];
    longint      history_tag [HISTORY];

    // Newest marker
    bit          marker_known;
    bit          marker_seen;
    longint      marker_frame;
    real         marker_ns = -1.0e9;

    // Registers that the model follows
    bit [31:0]   table_words [NUM_LINES][TABLE_WORDS];
    bit [31:0]   line_config [NUM_LINES];

    // Sticky status bits of the write side and tables
    bit [31:0]   status_must;
    bit [31:0]   status_may;

    // Runs of each line, newest last
    tsu_ref_run  runs [NUM_LINES][$];

    string       errors [$];

    function new();
      foreach (lanes[l])
        lanes[l] = new();
      foreach (history_tag[i])
        history_tag[i] = -1;
      reset_core(0.0);
    endfunction

    function void report(string message);
      errors.push_back(message);
    endfunction

    // ------------------------------------------------------------------------
    // Frame numbers
    // ------------------------------------------------------------------------

    function int number_of(longint frame);
      longint number;
      number = (frame + frame_offset) % FRAME_COUNT;
      if (number < 0)
        number += FRAME_COUNT;
      return int'(number);
    endfunction

    function int number_offset(longint frame, int number);
      longint offset;
      offset = (longint'(number) - frame) % FRAME_COUNT;
      if (offset < 0)
        offset += FRAME_COUNT;
      return int'(offset);
    endfunction

    // First frame at or after low that carries the number
    function longint frame_from_number(int number, longint low);
      longint step;
      step = (longint'(number) - longint'(number_of(low))) % FRAME_COUNT;
      if (step < 0)
        step += FRAME_COUNT;
      return low + step;
    endfunction

    // Frame being written at a time, at most
    function longint frame_high(real time_ns);
      int low;
      int high;
      int middle;
      if (steps.size() == 0 || steps[0].time_ns > time_ns)
        return frame_first;
      low  = 0;
      high = steps.size() - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (steps[middle].time_ns <= time_ns)
          low = middle;
        else
          high = middle - 1;
      end
      return steps[low].frame;
    endfunction

    // Frame being written at a time, at least
    function longint frame_low(real time_ns);
      return frame_high(time_ns - lag_ns);
    endfunction

    // Whether a FRAME read between two times can give this number
    function bit frame_number_possible(int number, real from_ns, real to_ns);
      longint low;
      low = frame_low(from_ns);
      return frame_from_number(number, low) <= frame_high(to_ns);
    endfunction

    function int slot_of(longint frame);
      return int'(frame % HISTORY);
    endfunction

    function bit frame_stored(longint frame);
      return frame >= frame_first && frame < frame_next && history_tag[slot_of(frame)] == frame;
    endfunction

    function bit [15:0] sample_of(longint frame, int c, bit half);
      bit [31:0] word;
      word = history[slot_of(frame)][c];
      return half ? word[31:16] : word[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Resets and the frame preset
    // ------------------------------------------------------------------------

    function void reset_core(real time_ns);
      foreach (lanes[l]) begin
        lanes[l].words.delete();
        waiting[l]  = 0;
        discards[l] = 0;
      end
      aligned       = 0;
      word_index    = 0;
      counting_lost = 0;
      uncertain     = 0;
      frame_first   = frame_next;
      frame_offset  = number_offset(frame_next, 0);
      steps.push_back('{time_ns, frame_next});
      marker_known  = 1;
      marker_seen   = 0;
      status_must   = 0;
      status_may    = 0;
      foreach (line_config[line])
        line_config[line] = 0;
      foreach (runs[line])
        foreach (runs[line][i])
          runs[line][i].active = 0;
    endfunction

    // FRAME write; returns whether the block takes it
    function bit preset_frame(int number);
      if (aligned || uncertain || number >= FRAME_COUNT)
        return 0;
      if (line_busy(0) || line_busy(1))
        return 0;
      frame_offset = number_offset(frame_next, number);
      frame_first  = frame_next;
      return 1;
    endfunction

    // Lane reset during traffic. The frame count at the loss is known only
    // within the lag until FRAME is read back.
    function void lane_reset(int lane, real time_ns);
      lanes[lane].words.delete();
      waiting[lane]  = 0;
      discards[lane] = 0;
      status_must[STATUS_LANE_RESET] = 1;
      if (aligned)
        lose_alignment(frame_low(time_ns), frame_next, 1);
    endfunction

    // Overflow or another episode whose frames the model does not follow
    function void begin_uncertain(real time_ns);
      if (aligned)
        lose_alignment(frame_low(time_ns), frame_next, 1);
      else if (!counting_lost) begin
        counting_lost  = 1;
        uncertain_low  = frame_next;
        uncertain_high = frame_next;
      end
      foreach (lanes[l]) begin
        lanes[l].words.delete();
        waiting[l]  = 0;
        discards[l] = 0;
      end
      uncertain    = 1;
      marker_known = 0;
    endfunction

    // FRAME read while the lanes are unaligned and quiet
    function void resolve_frame(int number);
      longint frame;
      if (!counting_lost) begin
        if (number != number_of(frame_next))
          report($sformatf("FRAME reads %0d, expected %0d", number, number_of(frame_next)));
        return;
      end
      frame = frame_from_number(number, uncertain_low);
      if (!uncertain && frame > uncertain_high) begin
        report($sformatf("FRAME reads %0d after the loss of alignment, expected %0d to %0d",
                         number, number_of(uncertain_low), number_of(uncertain_high)));
        frame = uncertain_high;
      end
      for (longint f = frame; f < frame_next; f++)
        history_tag[slot_of(f)] = -1;
      foreach (steps[i])
        if (steps[i].frame > frame)
          steps[i].frame = frame;
      frame_next = frame;
      foreach (runs[line])
        foreach (runs[line][i])
          if (runs[line][i].limit_set && runs[line][i].limit_open) begin
            runs[line][i].limit_low  = frame;
            runs[line][i].limit_high = frame;
            runs[line][i].limit_open = 0;
          end
      counting_lost = 0;
      uncertain     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    function void lose_alignment(longint low, longint high, bit open);
      aligned    = 0;
      word_index = 0;
      foreach (waiting[l]) begin
        waiting[l]  = 0;
        discards[l] = 0;
      end
      if (open) begin
        counting_lost  = 1;
        uncertain_low  = low;
        uncertain_high = high;
      end
      foreach (runs[line])
        foreach (runs[line][i])
          if (runs[line][i].active && runs[line][i].bound)
            runs[line][i].set_limit(low, high, open, LIMIT_ALIGN_LOST);
    endfunction

    function void marker_event(real time_ns);
      tsu_ref_run run;
      if (counting_lost)
        report("a marker was aligned before FRAME was read back after a loss of alignment");
      marker_known = 1;
      marker_seen  = 1;
      marker_frame = frame_next;
      marker_ns    = time_ns;
      foreach (runs[line]) begin
        if (runs[line].size() == 0)
          continue;
        run = runs[line][$];
        if (!run.active)
          continue;
        if (!run.bound)
          run.bind_marker(frame_next, number_of(frame_next), time_ns);
        else
          run.set_limit(frame_next, frame_next, 0, LIMIT_ENDED);
      end
    endfunction

    function void complete_frame(real time_ns);
      history[slot_of(frame_next)] = frame_words;
      history_tag[slot_of(frame_next)] = frame_next;
      frame_next++;
      steps.push_back('{time_ns, frame_next});
    endfunction

    function bit any_waiting();
      foreach (waiting[l])
        if (waiting[l])
          return 1;
      return 0;
    endfunction

    function bit all_waiting();
      foreach (waiting[l])
        if (!waiting[l])
          return 0;
      return 1;
    endfunction

    function bit all_present();
      foreach (lanes[l])
        if (lanes[l].words.size() == 0)
          return 0;
      return 1;
    endfunction

    // One word from each lane while aligned
    function void take_slot(bit first, real time_ns);
      bit [NUM_LANES-1:0] markers;
      bit [32:0]          word;

      foreach (lanes[l])
        markers[l] = lanes[l].words[0][32];

      if (first)
        marker_event(time_ns);
      else if (markers != 0) begin
        if (markers == '1 && word_index == 0)
          marker_event(time_ns);
        else begin
          status_must[STATUS_MARKER_ERROR] = 1;
          lose_alignment(frame_next, frame_next, 0);
          if (!keep_error_heads)
            foreach (lanes[l])
              void'(lanes[l].words.pop_front());
          return;
        end
      end

      foreach (lanes[l]) begin
        word = lanes[l].words.pop_front();
        frame_words[word_index + WORDS_PER_LANE * l] = word[31:0];
      end
      word_index++;
      if (word_index == WORDS_PER_LANE) begin
        word_index = 0;
        complete_frame(time_ns);
      end
    endfunction

    // Search for a marker on every lane while unaligned
    function bit search_markers();
      bit progress;
      progress = 0;
      foreach (lanes[l])
        while (!waiting[l] && lanes[l].words.size() > 0) begin
          progress = 1;
          if (lanes[l].words[0][32]) begin
            waiting[l] = 1;
            break;
          end
          void'(lanes[l].words.pop_front());
          if (any_waiting()) begin
            discards[l]++;
            if (discards[l] > MAX_SKEW) begin
              status_must[STATUS_SKEW_ERROR] = 1;
              foreach (lanes[m]) begin
                if (waiting[m])
                  void'(lanes[m].words.pop_front());
                waiting[m]  = 0;
                discards[m] = 0;
              end
            end
          end
        end
      return progress;
    endfunction

    function void take_words(real time_ns);
      bit progress;
      do begin
        progress = 0;
        if (aligned) begin
          if (all_present()) begin
            take_slot(0, time_ns);
            progress = 1;
          end
        end
        else begin
          progress = search_markers();
          if (all_waiting()) begin
            aligned    = 1;
            word_index = 0;
            foreach (waiting[l]) begin
              waiting[l]  = 0;
              discards[l] = 0;
            end
            take_slot(1, time_ns);
            progress = 1;
          end
        end
      end while (progress);
    endfunction

    function void push(int lane, bit [31:0] data, bit marker, real time_ns);
      if (uncertain)
        return;
      lanes[lane].words.push_back({marker, data});
      take_words(time_ns);
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function tsu_ref_run newest(int line);
      if (runs[line].size() == 0)
        return null;
      return runs[line][$];
    endfunction

    function bit line_busy(int line);
      tsu_ref_run run;
      run = newest(line);
      return run != null && run.active;
    endfunction

    // Table write; returns whether the block refuses it
    function bit table_write(int line, int address, bit [31:0] data);
      tsu_ref_run run;
      run = newest(line);
      if (run != null && run.active && run.profile == int'(address[7:6])) begin
        status_must[STATUS_TABLE_REFUSED + line] = 1;
        return 1;
      end
      table_words[line][address] = data;
      return 0;
    endfunction

    // START of a line, written between two times; returns whether it is taken
    function bit start(int line, real request_ns, real ack_ns);
      tsu_ref_run run;
      bit [31:0]  words [PROFILE_WORDS];
      int         profile;
      int         count;

      if (line_busy(line))
        return 0;
      profile = int'(line_config[line][1:0]);
      count   = int'(line_config[line][31:16]);
      if (count == 0)
        return 0;
      for (int i = 0; i < PROFILE_WORDS; i++)
        words[i] = table_words[line][PROFILE_WORDS * profile + i];
      if (marker_ns > request_ns - start_margin_ns)
        report($sformatf("line %0d: a marker arrived while its START was being written", line));
      run = new(line, profile, count, words);
      runs[line].push_back(run);
      return 1;
    endfunction

    // ABORT of a line, written between two times
    function void abort(int line, real request_ns, real ack_ns);
      tsu_ref_run run;
      run = newest(line);
      if (run == null || !run.active)
        return;
      run.aborted = 1;
      if (!run.bound)
        run.active = 0;
      else
        run.set_limit(frame_low(request_ns), frame_high(ack_ns), 0, LIMIT_ABORT);
    endfunction

    // The bench has seen the line go idle
    function void finish(int line);
      tsu_ref_run run;
      run = newest(line);
      if (run != null)
        run.active = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Expected output
    // ------------------------------------------------------------------------

    // One half-word of focal point k. Its reads are made after early_ns (its
    // slot was free) and before late_ns (its beat left).
    function half_expect_t expect_half(tsu_ref_run run, int k, int c, real early_ns, real late_ns);
      half_expect_t result;
      longint       frame;
      bit           expired_must;
      bit           expired_may;
      bit           limit_must;
      bit           limit_may;
      bit           late_must;
      bit           late_may;
      bit           stored;

      frame = run.frame_of(k, c);
      result.frame = frame;
      result.half  = run.half_of(k, c);

      // Expiry: the line compares X with its last requested frame
      expired_may  = frame_high(late_ns) - run.oldest_upto[k] >= EXPIRE_AGE;
      expired_must = frame_low(early_ns) - run.newest_before[k] >= EXPIRE_AGE + 2;

      // Limit of readable frames
      limit_must = run.limit_set && frame >= run.limit_high;
      limit_may  = run.limit_set && frame >= run.limit_low;

      // Age at stage M, against X in that cycle
      late_may  = frame_high(late_ns) - frame > LATE_AGE;
      late_must = frame_low(early_ns) - frame > LATE_AGE;

      stored = frame_stored(frame);
      result.value        = stored ? sample_of(frame, c, result.half) : 16'h0;
      result.may_late     = expired_may || late_may;
      result.may_limit    = limit_may;
      result.limit_reason = run.limit_reason;

      if (expired_must || limit_must || late_must)
        result.kind = EXPECT_ZERO;
      else if (expired_may || limit_may || late_may)
        result.kind = stored ? EXPECT_EITHER : EXPECT_ZERO;
      else
        result.kind = stored ? EXPECT_VALUE : EXPECT_UNKNOWN;
      return result;
    endfunction

  endclass

endpackage
