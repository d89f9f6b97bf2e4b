// ----------------------------------------------------------------------------
// tsu_deskew.sv            Lane alignment on the marker
// ----------------------------------------------------------------------------

module tsu_deskew (
  input  logic         clk,
  input  logic         rst_n,

  // Lane buffer heads, lane L in bits 32L + 31 to 32L
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_gap,
  input  logic [3:0]   head_marker,
  input  logic [127:0] head_data,
  input  logic [3:0]   lane_up,
  output logic [3:0]   pop,

  // Released words, one per lane
  output logic         release_valid,
  output logic [2:0]   release_word,
  output logic         release_marker,
  output logic [127:0] release_data,

  // Alignment state and events
  output logic         aligned,
  output logic         align_lost,
  output logic [3:0]   lane_overflow_event,
  output logic         skew_error_event,
  output logic         marker_error_event,
  output logic         lane_reset_event
);

  // At a skew of exactly eight words the late lane can discard nine, because
  // its rx clock and pointer synchronizer each move its arrivals by up to
  // about one word against the other lanes. The limit is nine words so that
  // every skew of up to eight words aligns.
  localparam logic [3:0] DISCARD_LIMIT = 4'd9;

  logic [3:0] lane_up_previous;

  logic [3:0] lane_ready;
  logic [3:0] lane_marker;
  logic [3:0] lane_discard;
  logic [3:0] lane_over;
  logic       all_ready;
  logic       all_marker;
  logic       any_marker;
  logic       any_gap;
  logic       all_up;

  logic [2:0] word_index;
  logic [3:0] skew_count [4];

  logic       release_now;
  logic       release_marker_now;
  logic       lose_now;
  logic       skew_error;
  logic       marker_error;

  // --------------------------------------------------------------------------
  // Lane state
  // --------------------------------------------------------------------------

  // lane_up comes from each lane's own synchronizer, which also clears that
  // lane's core side synchronously, so a lane reset reaches this unit only
  // on clock edges.
  assign lane_ready  = head_valid & lane_up;
  assign lane_marker = lane_ready & head_marker;
  assign all_ready   = &lane_ready;
  assign all_marker  = &lane_marker;
  assign any_marker  = |lane_marker;
  assign any_gap     = |(lane_ready & head_gap);
  assign all_up      = &lane_up;

  // --------------------------------------------------------------------------
  // Alignment decision
  // --------------------------------------------------------------------------

  always_comb begin
    pop                = 4'b0000;
    release_now        = 1'b0;
    release_marker_now = 1'b0;
    lose_now           = 1'b0;
    skew_error         = 1'b0;
    marker_error       = 1'b0;
    lane_discard       = 4'b0000;
    lane_over          = 4'b0000;

    if (!aligned) begin

      // Marker search
      if (all_marker) begin
        pop                = 4'b1111;
        release_now        = 1'b1;
        release_marker_now = 1'b1;
      end
      else begin
        lane_discard = lane_ready & ~head_marker;
        for (int lane = 0; lane < 4; lane++) begin
          lane_over[lane] = lane_discard[lane] & any_marker & (skew_count[lane] == DISCARD_LIMIT);
        end
        skew_error = |lane_over;
        pop        = skew_error ? (lane_discard | lane_marker) : lane_discard;
      end
    end
    else if (!all_up) begin
      lose_now = 1'b1;
    end
    else if (all_ready) begin

      // Aligned release
      if (any_gap) begin
        lose_now = 1'b1;
      end
      else if (any_marker) begin
        if (all_marker && word_index == 3'd0) begin
          pop                = 4'b1111;
          release_now        = 1'b1;
          release_marker_now = 1'b1;
        end
        else begin
          lose_now     = 1'b1;
          marker_error = 1'b1;
        end
      end
      else begin
        pop         = 4'b1111;
        release_now = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  // A discard is counted only while some lane holds its marker. The count
  // restarts when no marker waits or when a skew error dropped the markers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      word_index <= 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        skew_count[lane] <= 4'd0;
      end
    end
    else begin
      if (release_now) begin
        aligned    <= 1'b1;
        word_index <= release_marker_now ? 3'd1 : word_index + 3'd1;
      end
      else if (lose_now) begin
        aligned    <= 1'b0;
        word_index <= 3'd0;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (aligned || !any_marker || skew_error) begin
          skew_count[lane] <= 4'd0;
        end
        else if (lane_discard[lane]) begin
          skew_count[lane] <= skew_count[lane] + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_word   <= release_marker_now ? 3'd0 : word_index;
      release_marker <= release_marker_now;
      release_data   <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_up_previous    <= 4'b0000;
      align_lost          <= 1'b0;
      lane_overflow_event <= 4'b0000;
      skew_error_event    <= 1'b0;
      marker_error_event  <= 1'b0;
      lane_reset_event    <= 1'b0;
    end
    else begin
      lane_up_previous    <= lane_up;
      align_lost          <= lose_now;
      lane_overflow_event <= pop & head_gap;
      skew_error_event    <= skew_error;
      marker_error_event  <= marker_error;
      lane_reset_event    <= |(lane_up_previous & ~lane_up);
    end
  end

endmodule
