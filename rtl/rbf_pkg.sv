package rbf_pkg;

`ifdef RBF_LANES_PER_GROUP
  localparam int LANES_PER_GROUP = `RBF_LANES_PER_GROUP;
`else
  localparam int LANES_PER_GROUP = 2;
`endif

  localparam int GROUPS = 4;
  localparam int LANES = GROUPS * LANES_PER_GROUP;
  localparam int SLOTS_PER_LANE = 12;
  localparam int CHANNELS_PER_LANE = 3;
  localparam int RING_WORDS = 42;
  // frames after a realignment before a load may set slot_en: the window's oldest tap is read three
  // frames before the load at a whole delay of up to 40, and a skew of 5 to 7 writes a word up to two
  // frames ahead of its aligned time
  localparam int READY_FRAMES = 44;
  localparam int SLOTS = SLOTS_PER_LANE * LANES;
  localparam int GROUP_SLOTS = SLOTS_PER_LANE * LANES_PER_GROUP;
  localparam int SLOT_BITS = $clog2(GROUP_SLOTS);
  localparam int SETS = 512 / SLOTS;

  // major, minor and metal revision
  localparam logic [23:0] REVISION = 24'h01_05_00;

  // frame state at the port registers
  typedef struct packed {
    logic [3:0]                phase;
    logic [SLOTS_PER_LANE-1:0] expected;
    logic                      start;
    logic                      realign;
    logic                      realign_frame;
    logic                      zone_take;
    logic                      zone_frame;
    logic                      ready;
    logic [5:0]                index;
  } frame_context_t;

  // next values of one slot, with the start delay already limited to 1.0 .. 40.0
  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic        load;
    logic [21:0] delay;
    logic [15:0] slope;
  } slot_update_t;

  // lane state is kept by frame phase (3m + c), the order in which the slots step, and the slot
  // number (4c + m) is formed only for ring addresses
  function automatic logic [1:0] phase_channel(input logic [3:0] phase);
    return 2'(phase % 4'(CHANNELS_PER_LANE));
  endfunction

  function automatic logic [1:0] phase_sample(input logic [3:0] phase);
    return 2'(phase / 4'(CHANNELS_PER_LANE));
  endfunction

  function automatic logic [8:0] slot_base(input logic [1:0] channel, input logic [1:0] sample);
    return 9'(RING_WORDS) * {5'd0, channel, sample};
  endfunction

endpackage
