// ----------------------------------------------------------------------------
// tsu_pkg.sv               Shared sizes and types of the TSU
// ----------------------------------------------------------------------------

package tsu_pkg;

  // Sizes
  localparam int NUM_LANES    = 4;
  localparam int NUM_CHANNELS = 32;
  localparam int NUM_BANKS    = 12;
  localparam int NUM_GROUPS   = 8;
  localparam int GROUP_SIZE   = 4;
  localparam int QUEUE_DEPTH  = 8;
  localparam int NUM_SLOTS    = 3;
  localparam int LATE_AGE     = 188;
  localparam int EXPIRE_AGE   = 8192;
  localparam int FRAME_COUNT  = 49152;

  // Frame number as 12 x block + pos, pos in 0 to 11
  typedef struct packed {
    logic [11:0] block;
    logic [3:0]  pos;
  } frame_t;

  // Read request, rebuilt in the arbiter and held to the grant register.
  // It carries the block of its frame but not the position: a request
  // waits in the queue of bank (h(c) + pos) mod 12 (specification, section
  // 2.3), so the grant works the position out again from its bank and
  // channel.
  typedef struct packed {
    logic        zero;
    logic        late;
    logic        line;
    logic [1:0]  slot;
    logic [4:0]  channel;
    logic        half;
    logic [11:0] block;
  } read_req_t;

  // Fields of one offered request that differ within its group
  typedef struct packed {
    logic       zero;
    logic       late;
    logic       half;
    frame_t     frame;
  } member_req_t;

  // Read tag, held in the hub while the bank reads
  typedef struct packed {
    logic       zero;
    logic       late;
    logic       line;
    logic [1:0] slot;
    logic [4:0] channel;
  } read_tag_t;

endpackage
