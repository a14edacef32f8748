module reg_core
  import rbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request,
  input  logic                command_write,
  input  logic [15:0]         command_address,
  input  logic [31:0]         command_data,
  output logic                ack,
  output logic [31:0]         read_data,

  output logic                enable,
  output logic [9*LANES-1:0]  skew,
  output logic [3:0]          commit_set,
  output logic [8:0]          commit_first,
  output logic [9:0]          commit_count,
  output logic [LANES-1:0]    commit_lanes,
  output logic                pending,
  input  logic                take,
  input  logic                repeat_take,
  input  logic [15:0]         line_number,

  input  logic                realign,
  input  logic                locked,
  input  logic                misplaced,
  input  logic                running,
  input  logic                generator_idle,

  output logic                table_request,
  output logic                table_zone,
  output logic                table_write,
  output logic [8:0]          table_address,
  output logic [63:0]         table_write_data,
  input  logic                table_done,
  input  logic [63:0]         table_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5242_4600 + 32'(LANES_PER_GROUP);
  localparam logic [3:0] SET_LIMIT = 4'(SETS);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic [31:0] hold_low;
  logic [31:0] hold_high;

  logic [3:0]       next_set;
  logic [8:0]       next_first;
  logic [9:0]       next_count;
  logic [LANES-1:0] next_lanes;
  logic [8:0]       skew_lane [LANES];
  logic             commit_error;
  logic             frame_error;
  logic             table_error;
  logic             repeated;
  logic             realigned;

  logic        geometry_word;
  logic        zone_word;
  logic        high_half;
  logic        table_access;
  logic        table_reject;
  logic        register_write;
  logic        status_write;
  logic        commit_write;
  logic        settings_valid;
  logic [10:0] last_zone_end;
  logic [31:0] register_value;
  logic [23:0] revision;

  // skews of lanes 8 and up sit above LINE
  function automatic logic [15:0] skew_address(int lane);
    return lane < 8 ? 16'(8 + lane) : 16'(16 + lane);
  endfunction

  // revision cells, one pair a bit
  for (genvar index = 0; index < 24; index++) begin : g_revision
    revision_bit #(
      .VALUE (REVISION[index])
    ) u_bit (
      .value (revision[index])
    );
  end

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // address decode
  assign geometry_word = address[15:10] == 6'b00_0100;
  assign zone_word = address[15:10] == 6'b00_1000;
  assign high_half = address[0];
  assign table_access = (geometry_word || zone_word) && (write == high_half);
  assign table_reject = state == ACCESS && table_access && LANES_PER_GROUP == 3 && !generator_idle;
  assign register_write = state == ACCESS && write;
  assign status_write = register_write && address == 16'h0002;
  assign commit_write = register_write && address == 16'h0003 && data[0];

  // commit check
  assign last_zone_end = {2'b00, next_first} + {1'b0, next_count};
  assign settings_valid = next_set < SET_LIMIT && next_count >= 10'd2 && next_count <= 10'd512
                          && last_zone_end <= 11'd512;

  // handshake
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        IDLE:
          if (ack) begin
            if (!request_seen) ack <= 1'b0;
          end else if (request_seen) begin
            write <= command_write;
            address <= command_address;
            state <= ACCESS;
          end
        ACCESS:
          if (table_access && !table_reject) state <= TABLE;
          else begin
            state <= IDLE;
            ack <= 1'b1;
          end
        TABLE:
          if (table_done) begin
            state <= IDLE;
            ack <= 1'b1;
          end
        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state == IDLE && !ack && request_seen) data <= command_data;

  // register read value
  always_comb begin
    register_value = '0;
    case (address)
      16'h0000: register_value = ID_VALUE;
      16'h0001: register_value[0] = enable;
      16'h0002: register_value[7:0] = {realigned, repeated, running, locked, table_error, frame_error, commit_error, pending};
      16'h0004: register_value[3:0] = next_set;
      16'h0005: register_value[8:0] = next_first;
      16'h0006: register_value[9:0] = next_count;
      16'h0007: register_value[LANES-1:0] = next_lanes;
      16'h0010: register_value[15:0] = line_number;
      16'h0011: register_value[23:0] = revision;
      default:
        for (int lane = 0; lane < LANES; lane++)
          if (address == skew_address(lane)) register_value[8:0] = skew_lane[lane];
    endcase
    if (geometry_word || zone_word) register_value = high_half ? hold_high : '0;
  end

  // read data and table holding registers, which have no reset so that they keep their contents
  always_ff @(posedge clk) begin
    if (state == ACCESS && !write) read_data <= table_reject ? '0 : register_value;
    if (state == TABLE && table_done && !write) read_data <= table_read_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && write && (geometry_word || zone_word) && !high_half) hold_low <= data;
    if (table_reject && !write) hold_high <= '0;
    if (state == TABLE && table_done && !write) hold_high <= table_read_data[63:32];
  end

  // table access
  assign table_request = state == TABLE;
  assign table_zone = zone_word;
  assign table_write = write;
  assign table_address = address[9:1];
  assign table_write_data = {data, hold_low};

  // control and next-line registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable <= 1'b0;
      next_set <= '0;
      next_first <= '0;
      next_count <= 10'd2;
      next_lanes <= '0;
      for (int lane = 0; lane < LANES; lane++) skew_lane[lane] <= '0;
    end else if (register_write) begin
      case (address)
        16'h0001: enable <= data[0];
        16'h0004: next_set <= data[3:0];
        16'h0005: next_first <= data[8:0];
        16'h0006: next_count <= data[9:0];
        16'h0007: next_lanes <= data[LANES-1:0];
        default:
          for (int lane = 0; lane < LANES; lane++)
            if (address == skew_address(lane)) skew_lane[lane] <= data[8:0];
      endcase
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_skew
    assign skew[9*lane +: 9] = skew_lane[lane];
  end

  // committed settings
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_set <= '0;
      commit_first <= '0;
      commit_count <= 10'd2;
      commit_lanes <= '0;
      pending <= 1'b0;
    end else begin
      if (commit_write && settings_valid) begin
        commit_set <= next_set;
        commit_first <= next_first;
        commit_count <= next_count;
        commit_lanes <= next_lanes;
      end
      // a commit in the cycle of a take stays pending for the next take
      if (commit_write && settings_valid) pending <= 1'b1;
      else if (take) pending <= 1'b0;
    end

  // status, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_error <= 1'b0;
      frame_error <= 1'b0;
      repeated <= 1'b0;
      realigned <= 1'b0;
    end else begin
      if (commit_write && !settings_valid) commit_error <= 1'b1;
      else if (status_write && data[1]) commit_error <= 1'b0;

      if (misplaced) frame_error <= 1'b1;
      else if (status_write && data[2]) frame_error <= 1'b0;

      if (repeat_take) repeated <= 1'b1;
      else if (status_write && data[6]) repeated <= 1'b0;

      // a marker taken while locked is a realignment, the first lock is not
      if (realign && locked) realigned <= 1'b1;
      else if (status_write && data[7]) realigned <= 1'b0;
    end

  // only at three lanes a group can a table access be refused
  if (LANES_PER_GROUP == 3) begin : g_table_error
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) table_error <= 1'b0;
      else if (table_reject) table_error <= 1'b1;
      else if (status_write && data[3]) table_error <= 1'b0;
  end else begin : g_no_table_error
    assign table_error = 1'b0;
  end

endmodule
