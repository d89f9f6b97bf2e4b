// ----------------------------------------------------------------------------
// tsu_replay_queue.sv      Eight-entry replay queue of one bank
// ----------------------------------------------------------------------------

module tsu_replay_queue
  import tsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Empty queue, from the bank's occupancy
  input  logic                    bypass,

  // Pushes of the line 0 group (ports 0 to 3), then the line 1 group
  input  logic [2*GROUP_SIZE-1:0] push_valid,
  input  logic [3:0]              push_rank [2*GROUP_SIZE],
  input  read_req_t               push_req [2*GROUP_SIZE],
  input  logic [2:0]              first_count,
  input  logic                    first_pushed,

  // Head
  input  logic                    pop,
  output read_req_t               head_req,
  output logic [3:0]              push_count
);

  read_req_t  entry [QUEUE_DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] distance [QUEUE_DEPTH];
  logic [2:0] second_distance [QUEUE_DEPTH];
  logic [3:0] first_place [QUEUE_DEPTH];
  logic [3:0] second_place [QUEUE_DEPTH];
  logic       load [QUEUE_DEPTH];
  read_req_t  load_req [QUEUE_DEPTH];

  // --------------------------------------------------------------------------
  // Entry writes
  // --------------------------------------------------------------------------

  // Each entry works out from its pointers and first_count which rank a
  // push needs to land in it, so only the one-hot rank of a push,
  // push_valid and first_pushed stand in front of the entry select.
  //
  // With bypass set, the first push of the cycle is granted around the queue
  // and lands one entry before the tail. The queue is empty then, so the
  // write is harmless and needs no gating.
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      distance[index]        = 3'(index) - tail + 3'(bypass);
      second_distance[index] = distance[index] - first_count;
      load[index]            = 1'b0;
      load_req[index]        = '0;

      for (int rank = 0; rank < GROUP_SIZE; rank++) begin
        first_place[index][rank]  = distance[index] == 3'(rank);
        second_place[index][rank] = second_distance[index] == 3'(rank);
      end

      for (int port = 0; port < 2 * GROUP_SIZE; port++) begin
        logic [3:0] place;

        if (port < GROUP_SIZE || !first_pushed) begin
          place = first_place[index];
        end
        else begin
          place = second_place[index];
        end

        if (push_valid[port] && (place & push_rank[port]) != 4'd0) begin
          load[index]     = 1'b1;
          load_req[index] = load_req[index] | push_req[port];
        end
      end
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    logic      entry_clk;
    read_req_t value;

    tsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[index]),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load_req[index];
    end

    assign entry[index] = value;
  end

  // --------------------------------------------------------------------------
  // Head and tail
  // --------------------------------------------------------------------------

  assign head_req = entry[head];

  always_comb begin
    push_count = '0;

    for (int port = 0; port < 2 * GROUP_SIZE; port++) begin
      push_count = push_count + 4'(push_valid[port]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end
    else begin
      if (pop) begin
        head <= head + 3'd1;
      end

      if (bypass && push_valid != '0) begin
        tail <= tail + push_count[2:0] - 3'd1;
      end
      else begin
        tail <= tail + push_count[2:0];
      end
    end
  end

endmodule
