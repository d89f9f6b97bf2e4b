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
  localparam int LATE_AGE     = 186;
  localparam int EXPIRE_AGE   = 8192;
  localparam int FRAME_COUNT  = 49152;

  // Frame number as 12 x block + pos, pos in 0 to 11
  typedef struct packed {
    logic [11:0] block;
    logic [3:0]  pos;
  } frame_t;

  // Fields of one offered request that differ within its group
  typedef struct packed {
    logic       zero;
    logic       late;
    logic       half;
    frame_t     frame;
  } member_req_t;

  // Read tag, carried with the request through the bank to the crossbar.
  // A line 0 request that line 1 shares (shared set) also carries line 1's
  // slot. Channel, half and flags are the same for both lines.
  typedef struct packed {
    logic       shared;
    logic [1:0] shared_slot;
    logic       zero;
    logic       late;
    logic       line;
    logic [1:0] slot;
    logic [4:0] channel;
  } read_tag_t;

  // Queued read request. The row needs only block mod 16 of the frame,
  // and the bank that holds the queue stands for the position.
  typedef struct packed {
    read_tag_t  tag;
    logic       half;
    logic [3:0] block;
  } read_req_t;

  // --------------------------------------------------------------------------
  // Offer broadcast
  // --------------------------------------------------------------------------

  // One member of an accepted offer, as it leaves the hub. shared is set on
  // both lines' member when line 1's request rides on line 0's.
  typedef struct packed {
    logic       shared;
    logic [3:0] bank;
    logic       half;
    logic       zero;
    logic       late;
    logic [3:0] block;
  } offer_member_t;

  // Accepted offer of one line
  typedef struct packed {
    logic                           valid;
    logic [1:0]                     slot;
    logic [2:0]                     group;
    offer_member_t [GROUP_SIZE-1:0] member;
  } offer_bus_t;

  // One member of an offer as a bank keeps it, with its bank compared
  typedef struct packed {
    logic       shared;
    logic       match;
    logic       half;
    logic       zero;
    logic       late;
    logic [3:0] block;
  } bank_member_t;

endpackage
