module refocus_gen
  import rbf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 frame_start,
  input  logic                 realign,
  input  logic                 locked,

  input  logic                 enable,
  input  logic                 pending,
  input  logic [3:0]           commit_set,
  input  logic [8:0]           commit_first,
  input  logic [9:0]           commit_count,
  input  logic [LANES-1:0]     commit_lanes,
  output logic                 take,
  output logic                 repeat_take,
  output logic [15:0]          line_number,
  output logic                 running,
  output logic                 idle,

  input  logic                 table_request,
  input  logic                 table_zone,
  input  logic                 table_write,
  input  logic [8:0]           table_address,
  input  logic [63:0]          table_write_data,
  output logic                 table_done,
  output logic [63:0]          table_read_data,

  output logic                 zone_tick,
  output logic [LANES-1:0]     lane_enable,
  output logic [GROUPS-1:0]    upd_valid,
  output logic [SLOT_BITS-1:0] upd_slot,
  output logic                 upd_load,
  output logic [21:0]          upd_delay,
  output logic [15:0]          upd_slope
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PROLOGUE,
    RUN
  } state_t;

  state_t           state;
  logic [5:0]       locked_frames;
  logic [3:0]       zone_frame;
  logic             zone_due;
  logic             start_prologue;
  logic             boundary;
  logic             stopping;
  logic             take_zone;
  logic [9:0]       zones_left;
  logic [9:0]       next_zones_left;
  logic             next_take_zone;
  logic             take_due;
  logic [3:0]       line_set;
  logic [8:0]       line_first;
  logic [9:0]       line_count;
  logic [LANES-1:0] line_lanes;
  logic [8:0]       compute_zone;
  logic [2:0]       start_delay;
  logic             arm;

  logic                 read_run;
  logic [3:0]           read_set;
  logic [LANE_BITS-1:0] read_lane;
  logic [1:0]           read_channel;
  logic [1:0]           read_sample;
  logic                 read_load;
  logic                 lane_last_slot;
  logic                 sequence_last;
  logic [8:0]           read_address;
  logic [1:0]           read_group;
  logic [SLOT_BITS-1:0] read_slot;

  logic        geometry_port;
  logic        zone_port;
  logic [2:0]  port_stage;
  logic        geometry_enable;
  logic        geometry_write;
  logic        geometry_read;
  logic [8:0]  geometry_address;
  logic [63:0] geometry_out;
  logic [63:0] geometry_data;
  logic        zone_enable;
  logic        zone_write;
  logic        zone_read;
  logic [8:0]  zone_address;
  logic [63:0] zone_out;
  logic [63:0] zone_data;

  assign running = state == PROLOGUE || state == RUN;
  assign idle = state == IDLE;

  // frames since the top's last realignment
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) locked_frames <= '0;
    else if (realign) locked_frames <= '0;
    else if (locked && frame_start && locked_frames != 6'd42) locked_frames <= locked_frames + 6'd1;

  // zone boundaries
  // Decisions are made in the cycle that starts a frame, realignments included, and zone_tick and
  // lane_enable leave without a register, because a realigning marker is known only in its own cycle.
  // lane_enable is formed from registers alone, since the partitions read it only with zone_tick.
  assign zone_due = running && zone_frame == 4'd11;
  assign start_prologue = state == WAIT && enable && frame_start && !realign && locked_frames >= 6'd41;
  assign boundary = start_prologue || (zone_due && frame_start);
  assign next_zones_left = take_zone ? line_count - 10'd1 : zones_left - 10'd1;
  assign next_take_zone = state == WAIT || next_zones_left == 10'd0;
  assign take_due = !stopping && next_take_zone;
  assign take = boundary && take_due && enable && pending;
  assign repeat_take = boundary && take_due && enable && !pending;
  assign zone_tick = boundary;

  always_comb
    if (stopping || (take_due && !enable)) lane_enable = '0;
    else if (take_due && pending) lane_enable = commit_lanes;
    else lane_enable = line_lanes;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state <= IDLE;
    else
      case (state)
        IDLE:
          if (enable) state <= WAIT;
        WAIT:
          if (!enable) state <= IDLE;
          else if (start_prologue) state <= PROLOGUE;
        PROLOGUE:
          if (boundary) state <= stopping ? IDLE : RUN;
        RUN:
          if (boundary && stopping) state <= IDLE;
        default:
          state <= IDLE;
      endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) zone_frame <= '0;
    else if (boundary) zone_frame <= '0;
    else if (running && frame_start) zone_frame <= zone_frame + 4'd1;

  // line settings and the take
  // A take with the enable low keeps the line's lane enables, so that a later enable without a new
  // commit restarts the same lanes.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stopping <= 1'b0;
      take_zone <= 1'b0;
      zones_left <= '0;
      line_set <= '0;
      line_first <= '0;
      line_count <= 10'd2;
      line_lanes <= '0;
      compute_zone <= '0;
    end else if (boundary) begin
      if (stopping) stopping <= 1'b0;
      else begin
        take_zone <= next_take_zone;
        zones_left <= next_zones_left;
        if (next_take_zone) begin
          if (!enable) begin
            stopping <= 1'b1;
          end else if (pending) begin
            line_set <= commit_set;
            line_first <= commit_first;
            line_count <= commit_count;
            line_lanes <= commit_lanes;
          end
          compute_zone <= take ? commit_first : line_first;
        end else begin
          compute_zone <= compute_zone + 9'd1;
        end
      end
    end

  // lines started since the generator left idle
  // A stop clears the count at its zone tick, so that it reads zero from the first idle cycle on.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) line_number <= '0;
    else if (boundary && stopping) line_number <= '0;
    else if (boundary && running && take_zone) line_number <= line_number + 16'd1;

  // geometry read sequence, in order of global lane and then of phase
  // It is armed in zone cycle 3, so that the update of lane L and phase p reaches the partition's
  // port register in zone cycle 12L + p + 11.
  assign arm = start_delay[2];
  assign lane_last_slot = read_channel == 2'd2 && read_sample == 2'd3;
  assign sequence_last = lane_last_slot && read_lane == LANE_BITS'(LANES - 1);

  // The table ports below are decided from these registers, so they take the reset at a clock edge too:
  // a register that the reset cleared between two edges could open a port in the middle of an access.
  always_ff @(posedge clk)
    if (!rst_n) begin
      start_delay <= '0;
      read_run <= 1'b0;
      read_set <= '0;
      read_lane <= '0;
      read_channel <= '0;
      read_sample <= '0;
      read_load <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], boundary && !stopping};
      // a sequence may still be issuing its last slot when the next one is armed
      if (arm) begin
        read_run <= 1'b1;
        read_set <= line_set;
        read_lane <= '0;
        read_channel <= '0;
        read_sample <= '0;
        read_load <= take_zone;
      end else if (read_run) begin
        if (sequence_last) read_run <= 1'b0;
        if (read_channel == 2'd2) begin
          read_channel <= '0;
          read_sample <= read_sample + 2'd1;
        end else begin
          read_channel <= read_channel + 2'd1;
        end
        if (lane_last_slot) read_lane <= read_lane + LANE_BITS'(1);
      end
    end

  // word address, group and local slot of lane slot 4c + m
  assign read_address = 9'(SLOTS * read_set) + 9'(SLOTS_PER_LANE * read_lane)
                        + {5'd0, read_channel, read_sample};
  assign read_group = 2'(int'(read_lane) / LANES_PER_GROUP);
  assign read_slot = SLOT_BITS'(SLOTS_PER_LANE * (int'(read_lane) % LANES_PER_GROUP))
                     + SLOT_BITS'({read_channel, read_sample});

  // table ports, the generator first
  assign geometry_port = table_request && !table_zone && port_stage == 3'b000 && !read_run;
  assign zone_port = table_request && table_zone && port_stage == 3'b000 && !arm;

  // The port registers drive the macros' pins, so the reset clears them at a clock edge, never between two.
  // Their next values depend otherwise only on registers that change at clock edges, on the request,
  // which the reset can only lower, and in a zone read on the zone number.
  always_ff @(posedge clk)
    if (!rst_n) begin
      geometry_enable <= 1'b0;
      geometry_write <= 1'b0;
      geometry_read <= 1'b0;
      geometry_address <= '0;
      zone_enable <= 1'b0;
      zone_write <= 1'b0;
      zone_read <= 1'b0;
      zone_address <= '0;
      port_stage <= '0;
    end else begin
      geometry_enable <= read_run || geometry_port;
      geometry_write <= geometry_port && table_write;
      geometry_read <= read_run || (geometry_port && !table_write);
      geometry_address <= read_run ? read_address : table_address;
      zone_enable <= arm || zone_port;
      zone_write <= zone_port && table_write;
      zone_read <= arm || (zone_port && !table_write);
      zone_address <= arm ? compute_zone : table_address;
      port_stage <= {port_stage[1:0], geometry_port || zone_port};
    end

  table_ram u_geom (
    .clk        (clk),
    .enable     (geometry_enable),
    .write      (geometry_write),
    .read       (geometry_read),
    .address    (geometry_address),
    .write_data (table_write_data),
    .read_data  (geometry_out)
  );

  table_ram u_zone (
    .clk        (clk),
    .enable     (zone_enable),
    .write      (zone_write),
    .read       (zone_read),
    .address    (zone_address),
    .write_data (table_write_data),
    .read_data  (zone_out)
  );

  // read data registers
  // The macros' clock to output is about 6.5 ns at the slow corner, so their data are registered
  // with no logic in front, and the registers are placed beside the macro pins.
  always_ff @(posedge clk) begin
    geometry_data <= geometry_out;
    zone_data <= zone_out;
  end

  assign table_done = port_stage[2];
  assign table_read_data = table_zone ? zone_data : geometry_data;

  slope_datapath u_slope (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_issue    (read_run),
    .slot_group    (read_group),
    .slot_number   (read_slot),
    .slot_load     (read_load),
    .zone_issue    (arm),
    .geometry_data (geometry_data),
    .zone_data     (zone_data),
    .upd_valid     (upd_valid),
    .upd_slot      (upd_slot),
    .upd_load      (upd_load),
    .upd_delay     (upd_delay),
    .upd_slope     (upd_slope)
  );

endmodule
