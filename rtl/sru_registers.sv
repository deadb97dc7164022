// Register block with the reg_clk handshake and the stripe settings queue.
module sru_registers (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reg_clk,
  input  logic                  reg_rst,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // STATUS
  input  logic                  fill_discard,
  input  logic [8:0]            fills_owed,
  input  logic                  history_busy,
  input  logic                  current_busy,

  // SETTINGS TO THE HISTORY PATH
  output logic                  settings_valid,
  output logic [1:0]            settings_index,
  output logic [5:0]            settings_column,
  output logic [9:0]            settings_rows,
  output logic [15:0]           settings_occ_threshold,
  input  logic                  settings_take,

  // SETTINGS TO THE CURRENT PATH
  output logic [2:0][9:0]       entry_rows,
  output logic [2:0][3:0]       entry_sad_shift,
  output logic [2:0][3:0]       entry_current_weight,
  output logic [2:0][31:0][3:0] entry_curve,
  input  logic                  entry_free
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_FILL_DISCARDS = 8'h02;
  localparam logic [7:0] ADDRESS_FILLS_OWED = 8'h03;
  localparam logic [7:0] ADDRESS_STRIPE_COLUMN = 8'h04;
  localparam logic [7:0] ADDRESS_STRIPE_ROWS = 8'h05;
  localparam logic [7:0] ADDRESS_OCC_THRESHOLD = 8'h06;
  localparam logic [7:0] ADDRESS_BLEND_CONTROL = 8'h07;
  localparam logic [7:0] ADDRESS_WEIGHT_CURVE0 = 8'h08;
  localparam logic [7:0] ADDRESS_WEIGHT_CURVE1 = 8'h09;
  localparam logic [7:0] ADDRESS_WEIGHT_CURVE2 = 8'h0A;
  localparam logic [7:0] ADDRESS_WEIGHT_CURVE3 = 8'h0B;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMIT_DROPS = 8'h0D;
  localparam logic [31:0] IDENTITY = 32'h5352_5501;

  // REGISTER CLOCK SIDE
  logic                        request_seen;
  logic                        write_seen;
  logic [7:0]                  address;
  logic [31:0]                 write_data;
  logic                        request;
  logic                        acknowledge;
  logic                        answered;             // reg_ack high at the last edge
  logic                        done_synchronized;
  logic                        start;
  logic [31:0]                 read_data;

  // CORE CLOCK SIDE
  logic                        request_synchronized;
  logic                        answered_synchronized;
  logic                        done;
  logic                        access;
  logic                        write_access;
  logic                        write_unanswered;     // written, reg_ack not yet seen
  logic [31:0]                 read_value;
  logic [31:0]                 read_hold;

  // REGISTERS
  logic [5:0]                  stripe_column;
  logic [9:0]                  stripe_rows;
  logic [15:0]                 occ_threshold;
  logic [3:0]                  sad_shift;
  logic [3:0]                  current_weight;
  logic [3:0][31:0]            weight_curve;
  logic [15:0]                 fill_discards;
  logic [7:0]                  commit_drops;
  logic                        commit;
  logic                        commit_drop;
  logic                        room;
  logic [1:0]                  entries;
  logic                        idle;

  // REGISTER PORT INPUTS
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // Address and data are held by the master until reg_ack, so they are sampled until the request
  // starts and then kept for the core side to read.
  always_ff @(posedge reg_clk) begin
    if (~request) begin
      write_seen <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // REQUEST AND ACKNOWLEDGE
  // The request drops as soon as done is seen, so that a core reset can never see it again and
  // repeat the access. reg_ack then waits for reg_req to fall.
  assign start = request_seen & ~request & ~acknowledge & ~done_synchronized;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (done_synchronized) begin
        request <= 1'b0;
      end
      if (request & done_synchronized) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The core side learns from this flop that the master has sampled reg_ack high. It is a
  // registered reg_ack, so that acknowledge set in the cycle that the reset takes effect is never
  // reported.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      answered <= 1'b0;
    end else begin
      answered <= acknowledge;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request & done_synchronized) begin
      read_data <= read_hold;
    end
  end

  sru_synchronizer #(
    .WIDTH (1)
  ) done_synchronizer (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (done),
    .sync_out (done_synchronized)
  );

  assign reg_ack = acknowledge & ~reg_rst;
  assign reg_rdata = read_data;

  // CORE SIDE HANDSHAKE
  // The request synchronizer has no core reset, so that an access answered before a core reset
  // completes, and done clears only once the request has dropped.
  sru_synchronizer #(
    .WIDTH (1)
  ) request_synchronizer (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_synchronized)
  );

  // A register-clock reset clears request and acknowledge, and a write that was already performed
  // here then stands without reg_ack. The master starts it again, so the write stays unanswered until
  // answered arrives, and its restart is acknowledged without writing a second time. The answer is
  // taken only with the request low, because answered of the previous access can still be passing
  // its synchronizer when the next request arrives.
  sru_synchronizer #(
    .WIDTH (1)
  ) answered_synchronizer (
    .clk      (clk),
    .rst      (rst),
    .async_in (answered),
    .sync_out (answered_synchronized)
  );

  assign access = request_synchronized & ~done & ~rst;
  assign write_access = access & write_seen & ~write_unanswered;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_unanswered <= 1'b0;
    end else if (write_access) begin
      write_unanswered <= 1'b1;
    end else if (answered_synchronized & ~request_synchronized) begin
      write_unanswered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~request_synchronized) begin
      done <= 1'b0;
    end else if (access) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

  // REGISTER WRITES
  assign commit = write_access & (address == ADDRESS_COMMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_column <= 6'd0;
      stripe_rows <= 10'd0;
      occ_threshold <= 16'd0;
      sad_shift <= 4'd0;
      current_weight <= 4'd0;
      weight_curve <= '0;
    end else if (write_access) begin
      case (address)
        ADDRESS_STRIPE_COLUMN: stripe_column <= write_data[5:0];
        ADDRESS_STRIPE_ROWS: stripe_rows <= write_data[9:0];
        ADDRESS_OCC_THRESHOLD: occ_threshold <= write_data[15:0];
        ADDRESS_BLEND_CONTROL: begin
          sad_shift <= write_data[3:0];
          current_weight <= write_data[11:8];
        end
        ADDRESS_WEIGHT_CURVE0: weight_curve[0] <= write_data;
        ADDRESS_WEIGHT_CURVE1: weight_curve[1] <= write_data;
        ADDRESS_WEIGHT_CURVE2: weight_curve[2] <= write_data;
        ADDRESS_WEIGHT_CURVE3: weight_curve[3] <= write_data;
        default: ;
      endcase
    end
  end

  // COUNTERS
  // A software clear wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_discards <= 16'd0;
    end else if (write_access & (address == ADDRESS_FILL_DISCARDS)) begin
      fill_discards <= 16'd0;
    end else if (fill_discard & (fill_discards != 16'hFFFF)) begin
      fill_discards <= fill_discards + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_drops <= 8'd0;
    end else if (write_access & (address == ADDRESS_COMMIT_DROPS)) begin
      commit_drops <= 8'd0;
    end else if (commit_drop & (commit_drops != 8'hFF)) begin
      commit_drops <= commit_drops + 8'd1;
    end
  end

  // SETTINGS QUEUE
  sru_settings_queue queue (
    .clk                    (clk),
    .rst                    (rst),
    .commit                 (commit),
    .staged_column          (stripe_column),
    .staged_rows            (stripe_rows),
    .staged_occ_threshold   (occ_threshold),
    .staged_sad_shift       (sad_shift),
    .staged_current_weight  (current_weight),
    .staged_curve           (weight_curve),
    .commit_drop            (commit_drop),
    .settings_valid         (settings_valid),
    .settings_index         (settings_index),
    .settings_column        (settings_column),
    .settings_rows          (settings_rows),
    .settings_occ_threshold (settings_occ_threshold),
    .settings_take          (settings_take),
    .entry_rows             (entry_rows),
    .entry_sad_shift        (entry_sad_shift),
    .entry_current_weight   (entry_current_weight),
    .entry_curve            (entry_curve),
    .entry_free             (entry_free),
    .room                   (room),
    .entries                (entries)
  );

  // REGISTER READS
  assign idle = (entries == 2'd0) & ~history_busy & ~current_busy;

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_STATUS: read_value = {28'd0, idle, entries, room};
      ADDRESS_FILL_DISCARDS: read_value = {16'd0, fill_discards};
      ADDRESS_FILLS_OWED: read_value = {23'd0, fills_owed};
      ADDRESS_STRIPE_COLUMN: read_value = {26'd0, stripe_column};
      ADDRESS_STRIPE_ROWS: read_value = {22'd0, stripe_rows};
      ADDRESS_OCC_THRESHOLD: read_value = {16'd0, occ_threshold};
      ADDRESS_BLEND_CONTROL: read_value = {20'd0, current_weight, 4'd0, sad_shift};
      ADDRESS_WEIGHT_CURVE0: read_value = weight_curve[0];
      ADDRESS_WEIGHT_CURVE1: read_value = weight_curve[1];
      ADDRESS_WEIGHT_CURVE2: read_value = weight_curve[2];
      ADDRESS_WEIGHT_CURVE3: read_value = weight_curve[3];
      ADDRESS_COMMIT_DROPS: read_value = {24'd0, commit_drops};
      default: read_value = 32'd0;
    endcase
  end

endmodule
