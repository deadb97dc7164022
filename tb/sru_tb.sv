module sru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int MAX_FRAME_PIXELS = 1 << 18;
  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_BLOCKS = 1 << 12;
  localparam int MAX_STRIPES = 16;
  localparam int MAX_SCHEDULE = 32;
  localparam int MAX_SEQUENCE = 1 << 15;
  localparam int MAX_TILES = 128;
  localparam int MAX_LATE = 64;
  localparam int SLOTS = 48;
  localparam int GROUP_SIZE = 4;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 20000;          // clk cycles without any stream transfer
  localparam int CYCLE_LIMIT = 400000;
  localparam int REGISTER_TIMEOUT = 2000;      // reg_clk cycles per access, core reset excluded
  localparam real REGISTER_PERIOD_NS = 5.0;
  localparam real ACK_ALLOWANCE_NS = 30.0;     // answer already on its way when a core reset starts

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_FILL_DISCARDS = 8'h02;
  localparam logic [7:0] ADDRESS_FILLS_OWED = 8'h03;
  localparam logic [7:0] ADDRESS_STRIPE_COLUMN = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMIT_DROPS = 8'h0D;
  localparam logic [31:0] ID_VALUE = 32'h5352_5501;
  localparam logic [31:0] STATUS_EMPTY = 32'h9;  // ROOM and IDLE, no entry in use

  // FILL ORDERS
  localparam int ORDER_IN_ORDER = 0;
  localparam int ORDER_INTERLEAVED = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int ORDER_ROW0_LAST = 3;
  localparam int ORDER_MIXED = 4;

  // RANDOM STREAMS
  localparam int RANDOM_MAIN = 0;
  localparam int RANDOM_CURRENT = 1;
  localparam int RANDOM_VECTOR = 2;
  localparam int RANDOM_FABRIC = 3;
  localparam int RANDOM_OUTPUT = 4;
  localparam int RANDOM_REQUEST = 5;
  localparam int RANDOM_REGISTER = 6;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         cur_tvalid = 1'b0;
  logic         cur_tready;
  logic [39:0]  cur_tdata = '0;
  logic         cur_tuser = 1'b0;
  logic         cur_tlast = 1'b0;
  logic         mv_valid = 1'b0;
  logic         mv_ready;
  logic [31:0]  mv_data = '0;
  logic         treq_valid;
  logic         treq_ready = 1'b0;
  logic [47:0]  treq_data;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [255:0] fill_tdata = '0;
  logic [5:0]   fill_tid = '0;
  logic [3:0]   fill_tuser = '0;
  logic         fill_tlast = 1'b0;
  logic         hist_tvalid;
  logic         hist_tready = 1'b0;
  logic [63:0]  hist_tdata;
  logic         hist_tuser;
  logic         hist_tlast;
  logic         disp_tvalid;
  logic         disp_tready = 1'b0;
  logic [39:0]  disp_tdata;
  logic         disp_tuser;
  logic         disp_tlast;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .cur_tvalid  (cur_tvalid),
    .cur_tready  (cur_tready),
    .cur_tdata   (cur_tdata),
    .cur_tuser   (cur_tuser),
    .cur_tlast   (cur_tlast),
    .mv_valid    (mv_valid),
    .mv_ready    (mv_ready),
    .mv_data     (mv_data),
    .treq_valid  (treq_valid),
    .treq_ready  (treq_ready),
    .treq_data   (treq_data),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_tdata  (fill_tdata),
    .fill_tid    (fill_tid),
    .fill_tuser  (fill_tuser),
    .fill_tlast  (fill_tlast),
    .hist_tvalid (hist_tvalid),
    .hist_tready (hist_tready),
    .hist_tdata  (hist_tdata),
    .hist_tuser  (hist_tuser),
    .hist_tlast  (hist_tlast),
    .disp_tvalid (disp_tvalid),
    .disp_tready (disp_tready),
    .disp_tdata  (disp_tdata),
    .disp_tuser  (disp_tuser),
    .disp_tlast  (disp_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  real   period_ns = 0.889;
  bit    configured = 1'b0;

  int cur_gap_percent = 0;
  int vector_gap_percent = 0;
  int display_stall_percent = 0;
  int history_stall_percent = 0;
  int request_stall_percent = 0;
  int fill_latency_min = 48;
  int fill_latency_max = 64;
  int row0_delay_min = 0;
  int row0_delay_max = 0;
  int bad_percent = 0;
  int late_percent = 0;                        // tiles that get one more beat once resident

  // CASE DATA
  logic [31:0]  setup_words [0:6+8*MAX_STRIPES-1];
  logic [15:0]  frame [0:MAX_FRAME_PIXELS-1];
  logic [31:0]  vectors [0:MAX_BLOCKS-1];
  logic [39:0]  current [0:MAX_BEATS-1];
  logic [47:0]  requests [0:MAX_BLOCKS-1];
  logic [39:0]  display [0:MAX_BEATS-1];
  logic [63:0]  history [0:MAX_BEATS-1];

  int          frame_width = 0;
  int          frame_height = 0;
  int          stripe_count = 0;
  int          stripe_block_rows [MAX_STRIPES];
  int          stripe_beat_base [MAX_STRIPES];
  int          stripe_block_base [MAX_STRIPES];
  logic [31:0] stripe_settings [MAX_STRIPES][8];

  // SCHEDULE
  int schedule [MAX_SCHEDULE];
  int schedule_untagged [MAX_SCHEDULE];        // beats without cur_tuser ahead of the first beat
  int schedule_order [MAX_SCHEDULE];
  int schedule_length = 0;
  int sequence_base [MAX_SCHEDULE+1];

  // STATE
  int          cycle = 0;
  int          errors = 0;
  bit          checks_enabled = 1'b0;
  bit          streams_running = 1'b0;
  bit          streams_done = 1'b0;
  bit          finished = 1'b0;
  bit          stop_requested = 1'b0;
  int          reset_generation = 0;
  int          last_progress = 0;
  int unsigned random_state [8];

  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic register_sync1 = 1'b1;
  logic register_sync2 = 1'b1;

  // current stream
  int   cur_position = 0;
  int   cur_index = 0;
  int   cur_untagged_left = 0;
  bit   cur_holding = 1'b0;
  bit   cur_holding_untagged = 1'b0;
  bit   cur_pause = 1'b0;
  int   gap_position = -1;                     // streams wait before it until its set is committed
  bit   gap_closed = 1'b0;
  int   gap_discards = 0;
  int   cur_cycle [MAX_SEQUENCE];
  int   cur_generation [MAX_SEQUENCE];
  int   untagged_beats_sent = 0;
  int   cur_start_fills = 0;                   // fill beats taken before the current stream starts
  int   cur_stall = 0;                         // cycles with a beat offered and not taken
  int   cur_stall_max = 0;

  // vector stream
  int   vector_position = 0;
  int   vector_index = 0;
  bit   vector_holding = 1'b0;
  bit   vector_pause = 1'b0;

  // output checkers
  int   display_position = 0;
  int   display_index = 0;
  int   history_position = 0;
  int   history_index = 0;
  int   display_beats_checked = 0;
  int   history_beats_checked = 0;
  bit   display_hold_low = 1'b0;
  bit   history_hold_low = 1'b0;
  int   display_burst = 0;
  int   history_burst = 0;
  int   latency_max = 0;
  int   latency_position = 0;
  int   latency_inner_max = 0;                 // beats after a stripe's first line
  int   latency_index = 0;
  int   throughput_first [MAX_SCHEDULE];
  int   throughput_last [MAX_SCHEDULE];
  bit   display_offered = 1'b0;
  bit   history_offered = 1'b0;
  bit   request_offered = 1'b0;
  logic [41:0] display_offered_beat = '0;
  logic [65:0] history_offered_beat = '0;
  logic [47:0] request_offered_word = '0;

  // fabric
  int   request_position = 0;
  int   request_index = 0;
  int   request_count = 0;
  bit   fabric_hold = 1'b0;
  bit   request_hold_low = 1'b0;
  bit   tile_used [MAX_TILES];
  bit   tile_in_group [MAX_TILES];
  int   tile_sequence [MAX_TILES];
  int   tile_slot [MAX_TILES];
  int   tile_x [MAX_TILES];
  int   tile_y [MAX_TILES];
  int   tile_order [MAX_TILES];
  int   tile_ready [MAX_TILES];
  int   tile_late_ready [MAX_TILES];
  int   tile_late_rows [MAX_TILES];
  int   tile_position [MAX_TILES];
  int   tile_block [MAX_TILES];
  int   tile_rows [MAX_TILES][9];
  int   tile_sent [MAX_TILES];
  int   tile_taken [MAX_TILES];
  int   slot_owed [SLOTS];
  int   group_member [GROUP_SIZE];
  int   group_count = 0;
  int   group_turn = 0;
  int   random_tile = -1;                      // out-of-order tile whose rows are being sent
  bit   fill_holding = 1'b0;
  bit   fill_holding_bad = 1'b0;
  int   fill_holding_tile = 0;
  bit   duplicate_pending = 1'b0;
  logic [5:0] duplicate_slot = '0;
  logic [3:0] duplicate_row = '0;
  int   requests_taken = 0;                    // since the last core reset
  int   fill_good_beats = 0;
  int   fill_bad_beats = 0;
  int   fill_beats_total = 0;
  int   bad_beats_total = 0;
  int   bad_kind_count [5];
  int   late_count = 0;
  int   late_slot [MAX_LATE];
  int   late_row [MAX_LATE];
  int   late_due [MAX_LATE];
  int   late_position [MAX_LATE];
  int   late_block_row [MAX_LATE];
  int   late_dropped = 0;
  bit   late_slot_seen [SLOTS];
  int   requests_total = 0;

  // register port
  bit          register_busy = 1'b0;
  int          register_accesses = 0;
  int          register_aborts = 0;
  bit          register_aborted = 1'b0;
  bit          register_safe = 1'b0;           // only reads in flight, a register-clock reset may hit
  logic [31:0] staged_shadow [8];
  bit          staged_known = 1'b0;
  int          commits = 0;
  int          sets_committed = 0;             // since the last core reset, in schedule order
  int          accepted_position = -1;         // last schedule position with a beat, vector or fill taken in
  bit          anything_taken = 1'b0;          // any transfer into the unit since the last core reset
  int          window_accepted = -1;           // accepted_position as a STATUS read starts
  int          window_generation = 0;
  int          window_done = 0;                // schedule positions finished on both ports at its acknowledge
  bit          window_taken = 1'b0;            // anything taken in or committed by its acknowledge
  int          window_end_generation = 0;
  int          idle_low_required = 0;
  int          idle_high_required = 0;
  int          status_polls = 0;
  realtime     core_reset_start = 0.0;
  realtime     clk_edge_time = -1.0;
  realtime     reg_clk_edge_time = -1.0;
  bit          ack_previous = 1'b0;
  bit          request_previous = 1'b0;
  bit          read_previous = 1'b0;
  logic [31:0] rdata_previous = '0;

  // RANDOM NUMBERS
  function automatic int unsigned random_next(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    if (high <= low) return low;
    return low + int'(random_next(stream) % $unsigned(high - low + 1));
  endfunction

  function automatic bit random_chance(input int stream, input int percent);
    if (percent <= 0) return 1'b0;
    return (random_next(stream) % 100) < $unsigned(percent);
  endfunction

  function automatic logic [255:0] random_wide(input int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random_next(stream);
    return value;
  endfunction

  // REPORTING
  function automatic void report_state();
    $display("STATE cycle %0d current %0d:%0d vectors %0d:%0d requests %0d:%0d display %0d:%0d history %0d:%0d tiles %0d",
             cycle, cur_position, cur_index, vector_position, vector_index, request_position, request_index,
             display_position, display_index, history_position, history_index, tiles_outstanding());
    $display("STATE cur_tready %b mv_ready %b treq_valid %b fill_tready %b fill_tvalid %b disp_tvalid %b hist_tvalid %b reg_ack %b",
             cur_tready, mv_ready, treq_valid, fill_tready, fill_tvalid, disp_tvalid, hist_tvalid, reg_ack);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("INFO STATUS reads with IDLE required low %0d, required high %0d", idle_low_required, idle_high_required);
    $display("SUMMARY test=%s case=%s seed=%0d display_beats=%0d history_beats=%0d requests=%0d fill_beats=%0d bad_beats=%0d untagged_beats=%0d commits=%0d register_accesses=%0d register_aborts=%0d cycles=%0d errors=%0d",
             test_name, case_name, seed, display_beats_checked, history_beats_checked, requests_total, fill_beats_total,
             bad_beats_total, untagged_beats_sent, commits, register_accesses, register_aborts, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0t ps, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) stop_requested = 1'b1;
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $realtime, cycle, message);
    stop_requested = 1'b1;
  endfunction

  // Errors only raise the request, so that the summary is built in one place.
  initial begin
    wait (stop_requested);
    if (errors >= MAX_ERRORS) $display("ERROR limit reached");
    report_state();
    finish_run();
  end

  // CASE LOADING
  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fatal($sformatf("case file %s is missing", path));
    else $fclose(handle);
  endfunction

  function automatic void load_case();
    string folder;
    int total_blocks;
    int total_beats;

    folder = {"tests/cases/", case_name};
    require_file({folder, "/setup.hex"});
    require_file({folder, "/frame.hex"});
    require_file({folder, "/vectors.hex"});
    require_file({folder, "/current.hex"});
    require_file({folder, "/requests.hex"});
    require_file({folder, "/display.hex"});
    require_file({folder, "/history.hex"});
    if (stop_requested) return;
    $readmemh({folder, "/setup.hex"}, setup_words);
    $readmemh({folder, "/frame.hex"}, frame);
    $readmemh({folder, "/vectors.hex"}, vectors);
    $readmemh({folder, "/current.hex"}, current);
    $readmemh({folder, "/requests.hex"}, requests);
    $readmemh({folder, "/display.hex"}, display);
    $readmemh({folder, "/history.hex"}, history);

    frame_width = int'(setup_words[0]);
    frame_height = int'(setup_words[1]);
    stripe_count = int'(setup_words[2]);
    if (frame_width < 1 || frame_height < 1 || frame_width * frame_height > MAX_FRAME_PIXELS)
      fatal($sformatf("frame of %0d x %0d pixels does not fit the bench", frame_width, frame_height));
    if (stripe_count < 1 || stripe_count > MAX_STRIPES)
      fatal($sformatf("case has %0d stripes", stripe_count));

    total_blocks = 0;
    total_beats = 0;
    for (int s = 0; s < stripe_count; s++) begin
      for (int i = 0; i < 8; i++) stripe_settings[s][i] = setup_words[6 + 8*s + i];
      stripe_block_rows[s] = int'(stripe_settings[s][1][9:0]) + 1;
      stripe_block_base[s] = total_blocks;
      stripe_beat_base[s] = total_beats;
      total_blocks += 16 * stripe_block_rows[s];
      total_beats += 256 * stripe_block_rows[s];
    end
    if (total_blocks != int'(setup_words[3]) || total_blocks != int'(setup_words[5]) || total_beats != int'(setup_words[4]))
      fatal($sformatf("case totals %0d vectors, %0d beats, %0d requests do not follow from its stripes (%0d blocks, %0d beats)",
                      setup_words[3], setup_words[4], setup_words[5], total_blocks, total_beats));
    if (total_blocks > MAX_BLOCKS || total_beats > MAX_BEATS)
      fatal("case is larger than the bench arrays");
    $display("CASE %s: frame %0d x %0d, %0d stripes, %0d beats, %0d blocks", case_name, frame_width, frame_height,
             stripe_count, total_beats, total_blocks);
  endfunction

  // SCHEDULE HELPERS
  function automatic int beats_at(input int position);
    return 256 * stripe_block_rows[schedule[position]];
  endfunction

  function automatic int blocks_at(input int position);
    return 16 * stripe_block_rows[schedule[position]];
  endfunction

  function automatic void schedule_add(input int stripe, input int untagged, input int order);
    if (schedule_length >= MAX_SCHEDULE) fatal("schedule too long");
    schedule[schedule_length] = stripe;
    schedule_untagged[schedule_length] = untagged;
    schedule_order[schedule_length] = order;
    schedule_length++;
  endfunction

  function automatic void schedule_finish();
    sequence_base[0] = 0;
    for (int p = 0; p < schedule_length; p++) begin
      sequence_base[p+1] = sequence_base[p] + beats_at(p);
      throughput_first[p] = -1;
      throughput_last[p] = -1;
    end
    if (sequence_base[schedule_length] > MAX_SEQUENCE) fatal("schedule longer than the bench arrays");
  endfunction

  function automatic string beat_place(input int position, input int index);
    return $sformatf("stripe %0d (schedule %0d) line %0d beat %0d", schedule[position], position, index / 32, index % 32);
  endfunction

  // FABRIC MODEL
  function automatic int tiles_outstanding();
    int count;
    count = 0;
    for (int t = 0; t < MAX_TILES; t++) if (tile_used[t]) count++;
    return count;
  endfunction

  function automatic void fabric_clear();
    for (int t = 0; t < MAX_TILES; t++) begin
      tile_used[t] = 1'b0;
      tile_in_group[t] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) slot_owed[s] = 0;
    group_count = 0;
    group_turn = 0;
    random_tile = -1;
    duplicate_pending = 1'b0;
    late_count = 0;
    fill_holding = 1'b0;
    fill_tvalid = 1'b0;
    treq_ready = 1'b0;
    requests_taken = 0;
    fill_good_beats = 0;
    fill_bad_beats = 0;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [255:0] tile_row(input int x, input int y);
    logic [255:0] row;
    int line;
    line = clamp(y, 0, frame_height - 1);
    for (int j = 0; j < 16; j++) row[16*j +: 16] = frame[line * frame_width + clamp(x + j, 0, frame_width - 1)];
    return row;
  endfunction

  function automatic bit row_ready(input int t);
    if (tile_sent[t] >= 9 - tile_late_rows[t]) return tile_late_ready[t] <= cycle;
    return tile_ready[t] <= cycle;
  endfunction

  function automatic bit tile_waiting_to_send(input int t);
    return tile_used[t] && tile_sent[t] < 9 && row_ready(t);
  endfunction

  function automatic int oldest_ready(input int order_wanted, input bit fresh_only);
    int best;
    best = -1;
    for (int t = 0; t < MAX_TILES; t++) begin
      if (!tile_waiting_to_send(t) || tile_in_group[t]) continue;
      if (order_wanted >= 0 && tile_order[t] != order_wanted) continue;
      if (fresh_only && tile_sent[t] != 0) continue;
      if (best < 0 || tile_sequence[t] < tile_sequence[best]) best = t;
    end
    return best;
  endfunction

  function automatic int fabric_pick();
    int best;
    int choice;

    // interleaved group in progress
    for (int k = 0; k < group_count; k++) begin
      int member;
      member = group_member[(group_turn + k) % group_count];
      if (tile_waiting_to_send(member)) begin
        group_turn = (group_turn + k + 1) % group_count;
        return member;
      end
    end

    if (random_tile >= 0 && tile_waiting_to_send(random_tile)) return random_tile;
    random_tile = -1;

    best = oldest_ready(-1, 1'b0);
    if (best < 0) return -1;

    // new interleaved group
    if (tile_order[best] == ORDER_INTERLEAVED) begin
      group_count = 0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        int member;
        member = oldest_ready(ORDER_INTERLEAVED, 1'b1);
        if (member < 0) break;
        group_member[group_count] = member;
        tile_in_group[member] = 1'b1;
        group_count++;
      end
      if (group_count == 0) return best;
      group_turn = 1 % group_count;
      return group_member[0];
    end

    // One of the four oldest ready tiles, all nine rows in a shuffled order. A tile ready for more
    // than 64 cycles goes first, so that the fabric itself never starves the unit.
    if (tile_order[best] == ORDER_RANDOM) begin
      choice = cycle - tile_ready[best] > 64 ? 0 : random_range(RANDOM_FABRIC, 0, 3);
      for (int k = 0; k < choice; k++) begin
        int next;
        next = -1;
        for (int t = 0; t < MAX_TILES; t++) begin
          if (!tile_waiting_to_send(t) || tile_in_group[t] || tile_order[t] != ORDER_RANDOM) continue;
          if (tile_sequence[t] <= tile_sequence[best]) continue;
          if (next < 0 || tile_sequence[t] < tile_sequence[next]) next = t;
        end
        if (next < 0) break;
        best = next;
      end
      random_tile = best;
    end

    return best;
  endfunction

  function automatic void group_update();
    bit open;
    open = 1'b0;
    for (int k = 0; k < group_count; k++) if (tile_sent[group_member[k]] < 9) open = 1'b1;
    if (!open) begin
      for (int k = 0; k < group_count; k++) tile_in_group[group_member[k]] = 1'b0;
      group_count = 0;
    end
  endfunction

  function automatic bit slot_requested_soon(input int slot);
    int position;
    int index;
    position = request_position;
    index = request_index;
    for (int k = 0; k < 16 && position < schedule_length; k++) begin
      if (int'(requests[stripe_block_base[schedule[position]] + index][5:0]) == slot) return 1'b1;
      index++;
      if (index == blocks_at(position)) begin
        index = 0;
        position++;
      end
    end
    return 1'b0;
  endfunction

  function automatic void present_bad(input logic [5:0] slot, input logic [3:0] row, input int kind);
    fill_tvalid = 1'b1;
    fill_tid = slot;
    fill_tuser = row;
    fill_tdata = random_wide(RANDOM_FABRIC);
    fill_tlast = random_next(RANDOM_FABRIC) % 2;
    fill_holding = 1'b1;
    fill_holding_bad = 1'b1;
    bad_kind_count[kind]++;
  endfunction

  // Slots from the fabric's view: a slot that owes nothing and is not among the next 16 expected
  // requests can't be waiting inside the unit, so a beat for it must be discarded.
  function automatic void present_injected();
    int kind;
    int start;
    kind = random_range(RANDOM_FABRIC, 0, 2);
    if (kind == 1) begin
      for (int t = 0; t < MAX_TILES; t++) begin
        if (tile_used[t] && tile_taken[t] < 9) begin
          present_bad(6'(tile_slot[t]), 4'(random_range(RANDOM_FABRIC, 9, 15)), 1);
          return;
        end
      end
    end
    if (kind == 2) begin
      start = random_range(RANDOM_FABRIC, 0, SLOTS - 1);
      for (int k = 0; k < SLOTS; k++) begin
        int slot;
        slot = (start + k) % SLOTS;
        if (slot_owed[slot] == 0 && !slot_requested_soon(slot)) begin
          present_bad(6'(slot), 4'(random_range(RANDOM_FABRIC, 0, 8)), 3);
          return;
        end
      end
    end
    present_bad(6'(random_range(RANDOM_FABRIC, SLOTS, 63)), 4'(random_range(RANDOM_FABRIC, 0, 15)), 0);
  endfunction

  // A slot is freed when the history path reads line 7 of its block row, and that path runs at
  // most 12 beats ahead of the current beats taken. A late beat is sent only while the current
  // stream is still a line short of that, so its slot is resident or waiting and not yet requested
  // again, and the beat must be discarded.
  function automatic bit late_safe(input int k);
    if (cur_position != late_position[k]) return cur_position < late_position[k];
    return cur_index < 32 * (8 * late_block_row[k] + 6);
  endfunction

  function automatic bit present_late();
    for (int k = 0; k < late_count; k++) begin
      bit safe;
      if (late_due[k] > cycle) continue;
      safe = late_safe(k);
      if (safe) begin
        present_bad(6'(late_slot[k]), 4'(late_row[k]), 4);
        late_slot_seen[late_slot[k]] = 1'b1;
      end else begin
        late_dropped++;
      end
      late_count--;
      late_slot[k] = late_slot[late_count];
      late_row[k] = late_row[late_count];
      late_due[k] = late_due[late_count];
      late_position[k] = late_position[late_count];
      late_block_row[k] = late_block_row[late_count];
      return safe;
    end
    return 1'b0;
  endfunction

  function automatic void fabric_drive();
    int t;
    int row;
    if (!rst_n || !streams_running) begin
      fill_tvalid = 1'b0;
      fill_holding = 1'b0;
      treq_ready = 1'b0;
      return;
    end

    treq_ready = !request_hold_low && !random_chance(RANDOM_REQUEST, request_stall_percent);

    if (fill_holding) return;
    fill_tvalid = 1'b0;
    fill_tdata = random_wide(RANDOM_FABRIC);
    fill_tid = 6'(random_next(RANDOM_FABRIC));
    fill_tuser = 4'(random_next(RANDOM_FABRIC));
    fill_tlast = 1'b0;
    if (fabric_hold) return;

    if (duplicate_pending) begin
      present_bad(duplicate_slot, duplicate_row, 2);
      duplicate_pending = 1'b0;
      return;
    end

    if (present_late()) return;

    if (!streams_done && tiles_outstanding() > 0 && random_chance(RANDOM_FABRIC, bad_percent)) begin
      present_injected();
      return;
    end

    t = fabric_pick();
    if (t < 0) return;
    row = tile_rows[t][tile_sent[t]];
    tile_sent[t]++;
    fill_tvalid = 1'b1;
    fill_tid = 6'(tile_slot[t]);
    fill_tuser = 4'(row);
    fill_tdata = tile_row(tile_x[t], tile_y[t] + row);
    fill_tlast = tile_sent[t] == 9;
    fill_holding = 1'b1;
    fill_holding_bad = 1'b0;
    fill_holding_tile = t;
    group_update();
  endfunction

  function automatic void fabric_take_request(input logic [47:0] word);
    int order;
    int position;
    int block;
    int slot;
    int t;
    int expected_index;

    order = ORDER_IN_ORDER;
    position = request_position;
    block = request_index;
    requests_total++;
    if (request_position >= schedule_length) begin
      error($sformatf("tile request %h beyond the expected stream", word));
    end else begin
      expected_index = stripe_block_base[schedule[request_position]] + request_index;
      if (word !== requests[expected_index])
        error($sformatf("tile request %0d of stripe %0d (block row %0d, column %0d): expected %h, got %h",
                        request_index, schedule[request_position], request_index / 16, request_index % 16,
                        requests[expected_index], word));
      order = schedule_order[request_position];
      request_index++;
      if (request_index == blocks_at(request_position)) begin
        request_index = 0;
        request_position++;
      end
    end

    slot = int'(word[5:0]);
    if (slot >= SLOTS) begin
      error($sformatf("tile request for slot %0d", slot));
      return;
    end
    t = -1;
    for (int k = 0; k < MAX_TILES; k++) begin
      if (!tile_used[k]) begin
        t = k;
        break;
      end
    end
    if (t < 0) begin
      fatal("more tile requests outstanding than the fabric model holds");
      return;
    end

    if (order == ORDER_MIXED) order = random_range(RANDOM_FABRIC, ORDER_IN_ORDER, ORDER_RANDOM);
    tile_used[t] = 1'b1;
    tile_in_group[t] = 1'b0;
    tile_sequence[t] = request_count;
    tile_slot[t] = slot;
    tile_x[t] = int'($signed(word[31:16]));
    tile_y[t] = int'($signed(word[47:32]));
    tile_order[t] = order;
    tile_position[t] = position;
    tile_block[t] = block;
    tile_ready[t] = cycle + random_range(RANDOM_FABRIC, fill_latency_min, fill_latency_max);
    tile_late_ready[t] = tile_ready[t];
    tile_late_rows[t] = 0;
    tile_sent[t] = 0;
    tile_taken[t] = 0;
    for (int r = 0; r < 9; r++) tile_rows[t][r] = r;
    // Rows 8 and 0 share a bank pair, so row 0 sent right behind row 8 waits in the fill buffer
    // and a block released before that write would read a stale row.
    if (order == ORDER_ROW0_LAST) begin
      for (int r = 0; r < 8; r++) tile_rows[t][r] = r + 1;
      tile_rows[t][8] = 0;
      tile_late_rows[t] = 2;
      tile_late_ready[t] = tile_ready[t] + random_range(RANDOM_FABRIC, row0_delay_min, row0_delay_max);
    end
    if (order == ORDER_RANDOM) begin
      for (int r = 8; r > 0; r--) begin
        int other;
        int swap;
        other = random_range(RANDOM_FABRIC, 0, r);
        swap = tile_rows[t][r];
        tile_rows[t][r] = tile_rows[t][other];
        tile_rows[t][other] = swap;
      end
    end
    request_count++;
    requests_taken++;
    slot_owed[slot] += 9;
  endfunction

  function automatic void fabric_take_fill();
    int t;
    fill_beats_total++;
    if (fill_holding_bad) begin
      fill_bad_beats++;
      bad_beats_total++;
    end else begin
      t = fill_holding_tile;
      if (tile_position[t] > accepted_position) accepted_position = tile_position[t];
      tile_taken[t]++;
      slot_owed[tile_slot[t]]--;
      fill_good_beats++;
      if (tile_taken[t] == 9) begin
        tile_used[t] = 1'b0;
        if (late_count < MAX_LATE && random_chance(RANDOM_FABRIC, late_percent)) begin
          late_slot[late_count] = tile_slot[t];
          late_row[late_count] = random_range(RANDOM_FABRIC, 0, 8);
          late_due[late_count] = cycle + random_range(RANDOM_FABRIC, 8, 160);
          late_position[late_count] = tile_position[t];
          late_block_row[late_count] = tile_block[t] / 16;
          late_count++;
        end
      end
      if (random_chance(RANDOM_FABRIC, bad_percent)) begin
        duplicate_pending = 1'b1;
        duplicate_slot = fill_tid;
        duplicate_row = fill_tuser;
      end
    end
    fill_holding = 1'b0;
  endfunction

  // STREAM DRIVERS
  function automatic void current_drive();
    int beat;
    if (!rst_n || !streams_running) begin
      cur_tvalid = 1'b0;
      cur_holding = 1'b0;
      return;
    end
    if (cur_holding) return;
    cur_tvalid = 1'b0;
    cur_tdata = {random_next(RANDOM_CURRENT), random_next(RANDOM_CURRENT)};
    cur_tuser = random_next(RANDOM_CURRENT) % 2;
    cur_tlast = random_next(RANDOM_CURRENT) % 2;
    if (cur_pause || cur_position >= schedule_length || fill_good_beats < cur_start_fills ||
        random_chance(RANDOM_CURRENT, cur_gap_percent)) return;
    cur_tvalid = 1'b1;
    cur_holding = 1'b1;
    if (cur_index == 0 && (cur_untagged_left > 0 || gap_closed && cur_position == gap_position)) begin
      cur_tuser = 1'b0;
      cur_holding_untagged = 1'b1;
      return;
    end
    beat = stripe_beat_base[schedule[cur_position]] + cur_index;
    cur_tdata = current[beat];
    cur_tuser = cur_index == 0;
    cur_tlast = cur_index % 32 == 31;
    cur_holding_untagged = 1'b0;
  endfunction

  function automatic void current_take();
    int q;
    if (cur_holding_untagged) begin
      if (cur_untagged_left > 0) cur_untagged_left--;
      untagged_beats_sent++;
      if (gap_closed) gap_discards++;
    end else begin
      q = sequence_base[cur_position] + cur_index;
      if (cur_position > accepted_position) accepted_position = cur_position;
      cur_cycle[q] = cycle;
      cur_generation[q] = reset_generation;
      cur_index++;
      if (cur_index == beats_at(cur_position)) begin
        cur_index = 0;
        cur_position++;
        cur_untagged_left = cur_position < schedule_length ? schedule_untagged[cur_position] : 0;
      end
    end
    cur_holding = 1'b0;
  endfunction

  function automatic void vector_drive();
    if (!rst_n || !streams_running) begin
      mv_valid = 1'b0;
      vector_holding = 1'b0;
      return;
    end
    if (vector_holding) return;
    mv_valid = 1'b0;
    mv_data = random_next(RANDOM_VECTOR);
    if (vector_pause || vector_position >= schedule_length || gap_closed && vector_position == gap_position ||
        random_chance(RANDOM_VECTOR, vector_gap_percent)) return;
    mv_valid = 1'b1;
    mv_data = vectors[stripe_block_base[schedule[vector_position]] + vector_index];
    vector_holding = 1'b1;
  endfunction

  function automatic void vector_take();
    if (vector_position > accepted_position) accepted_position = vector_position;
    vector_index++;
    if (vector_index == blocks_at(vector_position)) begin
      vector_index = 0;
      vector_position++;
    end
    vector_holding = 1'b0;
  endfunction

  function automatic bit ready_pattern(input int percent, inout int burst);
    if (burst > 0) begin
      burst--;
      return 1'b0;
    end
    if (percent <= 0) return 1'b1;
    if (random_chance(RANDOM_OUTPUT, 2)) begin
      burst = random_range(RANDOM_OUTPUT, 8, 48);
      return 1'b0;
    end
    return !random_chance(RANDOM_OUTPUT, percent);
  endfunction

  // OUTPUT CHECKERS
  function automatic void display_take();
    int beat;
    int q;
    logic expected_user;
    logic expected_last;
    display_beats_checked++;
    if (display_position >= schedule_length) begin
      error($sformatf("display beat %h beyond the expected stream", disp_tdata));
      return;
    end
    beat = stripe_beat_base[schedule[display_position]] + display_index;
    expected_user = display_index == 0;
    expected_last = display_index % 32 == 31;
    if (disp_tdata !== display[beat] || disp_tuser !== expected_user || disp_tlast !== expected_last)
      error($sformatf("display %s: expected %h user %b last %b, got %h user %b last %b",
                      beat_place(display_position, display_index), display[beat], expected_user, expected_last,
                      disp_tdata, disp_tuser, disp_tlast));

    q = sequence_base[display_position] + display_index;
    if (cur_generation[q] == reset_generation && cycle - cur_cycle[q] > latency_max) begin
      latency_max = cycle - cur_cycle[q];
      latency_position = display_position;
      latency_index = display_index;
    end
    if (cur_generation[q] == reset_generation && display_index >= 32 && cycle - cur_cycle[q] > latency_inner_max)
      latency_inner_max = cycle - cur_cycle[q];
    if (display_index == 256) throughput_first[display_position] = cycle;
    if (display_index == beats_at(display_position) - 257) throughput_last[display_position] = cycle;

    display_index++;
    if (display_index == beats_at(display_position)) begin
      display_index = 0;
      display_position++;
    end
  endfunction

  function automatic void history_take();
    int beat;
    logic expected_user;
    logic expected_last;
    history_beats_checked++;
    if (history_position >= schedule_length) begin
      error($sformatf("write-back beat %h beyond the expected stream", hist_tdata));
      return;
    end
    beat = stripe_beat_base[schedule[history_position]] + history_index;
    expected_user = history_index == 0;
    expected_last = history_index % 32 == 31;
    if (hist_tdata !== history[beat] || hist_tuser !== expected_user || hist_tlast !== expected_last)
      error($sformatf("write-back %s: expected %h user %b last %b, got %h user %b last %b",
                      beat_place(history_position, history_index), history[beat], expected_user, expected_last,
                      hist_tdata, hist_tuser, hist_tlast));
    history_index++;
    if (history_index == beats_at(history_position)) begin
      history_index = 0;
      history_position++;
    end
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    wait (configured);
    period_ps = int'(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 0.001) clk = 1'b1;
      #((period_ps / 2) * 0.001) clk = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #(random_range(RANDOM_MAIN, 0, 4999) * 0.001);
    forever begin
      #(REGISTER_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REGISTER_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // CORE SAMPLING
  // Every transfer is judged on the rising clk edge from the values before it, and every input
  // changes only on the falling edge, so no bench process races the unit's flops.
  always @(posedge clk) begin
    cycle++;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;

    if (checks_enabled && !core_sync2) begin
      if (cur_tready) error("cur_tready high while the core reset is in effect");
      if (mv_ready) error("mv_ready high while the core reset is in effect");
      if (fill_tready) error("fill_tready high while the core reset is in effect");
      if (treq_valid) error("treq_valid high while the core reset is in effect");
      if (hist_tvalid) error("hist_tvalid high while the core reset is in effect");
      if (disp_tvalid) error("disp_tvalid high while the core reset is in effect");
    end

    // held outputs
    if (checks_enabled && core_sync2) begin
      if (display_offered && (!disp_tvalid || {disp_tdata, disp_tuser, disp_tlast} !== display_offered_beat))
        error("display beat changed or withdrawn before its transfer");
      if (history_offered && (!hist_tvalid || {hist_tdata, hist_tuser, hist_tlast} !== history_offered_beat))
        error("write-back beat changed or withdrawn before its transfer");
      if (request_offered && (!treq_valid || treq_data !== request_offered_word))
        error("tile request changed or withdrawn before its transfer");
    end
    display_offered = core_sync2 && disp_tvalid && !disp_tready;
    history_offered = core_sync2 && hist_tvalid && !hist_tready;
    request_offered = core_sync2 && treq_valid && !treq_ready;
    display_offered_beat = {disp_tdata, disp_tuser, disp_tlast};
    history_offered_beat = {hist_tdata, hist_tuser, hist_tlast};
    request_offered_word = treq_data;

    // current stalls
    if (cur_tvalid && !cur_tready && !cur_holding_untagged && (cur_position > 0 || cur_index > 0)) begin
      cur_stall++;
      if (cur_stall > cur_stall_max) cur_stall_max = cur_stall;
    end else begin
      cur_stall = 0;
    end

    // transfers
    if (checks_enabled) begin
      if (cur_tvalid && cur_tready || mv_valid && mv_ready || fill_tvalid && fill_tready) anything_taken = 1'b1;
      if (cur_tvalid && cur_tready) begin
        last_progress = cycle;
        current_take();
      end
      if (mv_valid && mv_ready) begin
        last_progress = cycle;
        vector_take();
      end
      if (treq_valid && treq_ready) begin
        last_progress = cycle;
        fabric_take_request(treq_data);
      end
      if (fill_tvalid && fill_tready) begin
        last_progress = cycle;
        fabric_take_fill();
      end
      if (disp_tvalid && disp_tready) begin
        last_progress = cycle;
        display_take();
      end
      if (hist_tvalid && hist_tready) begin
        last_progress = cycle;
        history_take();
      end
    end

    streams_done = streams_running && cur_position >= schedule_length && vector_position >= schedule_length &&
                   request_position >= schedule_length && display_position >= schedule_length &&
                   history_position >= schedule_length;

    // watchdog
    if (streams_running && (!streams_done || fill_holding) && cycle - last_progress > STALL_LIMIT)
      fatal($sformatf("watchdog: no stream transfer for %0d cycles", STALL_LIMIT));
    if (cycle > CYCLE_LIMIT) fatal($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // CORE DRIVING
  always @(negedge clk) begin
    current_drive();
    vector_drive();
    fabric_drive();
    disp_tready = !display_hold_low && ready_pattern(display_stall_percent, display_burst);
    hist_tready = !history_hold_low && ready_pattern(history_stall_percent, history_burst);
  end

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    register_sync1 <= reg_rst_n;
    register_sync2 <= register_sync1;
    if (checks_enabled) begin
      if (!register_sync2 && reg_ack) error("reg_ack high while the register-clock reset is in effect");
      if (register_sync2 && reg_ack && !ack_previous && !request_previous) error("reg_ack rose without a request");
      if (register_sync2 && !reg_ack && ack_previous && request_previous) error("reg_ack fell while reg_req was high");
      if (reg_ack && ack_previous && read_previous && reg_rdata !== rdata_previous)
        error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_previous, reg_rdata));
    end
    ack_previous = reg_ack;
    request_previous = reg_req;
    read_previous = reg_req && !reg_we;
    rdata_previous = reg_rdata;
  end

  always @(negedge rst_n) core_reset_start = $realtime;

  always @(posedge reg_ack)
    if (checks_enabled && !rst_n && $realtime - core_reset_start > ACK_ALLOWANCE_NS)
      error("reg_ack rose while the core was in reset");

  // OUTPUT EDGES
  // Outputs may change only on a clock edge, never on a reset edge alone.
  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge reg_clk) reg_clk_edge_time = $realtime;

  function automatic void core_edge_check(input string name);
    if (checks_enabled && $realtime != clk_edge_time) error($sformatf("%s changed away from a clk edge", name));
  endfunction

  always @(cur_tready) core_edge_check("cur_tready");
  always @(mv_ready) core_edge_check("mv_ready");
  always @(fill_tready) core_edge_check("fill_tready");
  always @(treq_valid or treq_data) core_edge_check("treq_valid or treq_data");
  always @(hist_tvalid or hist_tdata or hist_tuser or hist_tlast) core_edge_check("hist_ output");
  always @(disp_tvalid or disp_tdata or disp_tuser or disp_tlast) core_edge_check("disp_ output");

  always @(reg_ack)
    if (checks_enabled && $realtime != reg_clk_edge_time) error("reg_ack changed away from a reg_clk edge");

  always @(reg_rdata)
    if (checks_enabled && $realtime != reg_clk_edge_time && $realtime != clk_edge_time)
      error("reg_rdata changed away from a clock edge");

  // REGISTER MASTER
  // A register-clock reset that drops reg_req ends the access unseen, and the caller goes on with
  // its next access. One that leaves reg_req high lets the access complete after the reset.
  event        register_start;
  event        register_done;
  bit          register_write_access = 1'b0;
  logic [7:0]  register_address = '0;
  logic [31:0] register_data = '0;
  logic [31:0] register_result = '0;

  initial begin
    bit done;
    int waited;
    forever begin
      @(register_start);
      done = 1'b0;
      register_result = '0;
      register_aborted = 1'b0;
      while (!done) begin
        if (!reg_rst_n) wait (reg_rst_n);
        @(negedge reg_clk);
        if (!reg_rst_n) continue;
        reg_req = 1'b1;
        window_accepted = accepted_position;
        window_generation = reset_generation;
        reg_we = register_write_access;
        reg_addr = register_address;
        reg_wdata = register_data;
        waited = 0;
        do begin
          @(posedge reg_clk);
          if (rst_n && reg_rst_n) waited++;
          if (waited > REGISTER_TIMEOUT) fatal($sformatf("register access to %h not acknowledged", register_address));
        end while (!reg_ack && reg_req);
        if (!reg_req) begin
          register_aborts++;
          register_aborted = 1'b1;
          break;
        end
        register_result = reg_rdata;
        window_done = positions_finished();
        window_taken = anything_taken || sets_committed > 0;
        window_end_generation = reset_generation;
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_we = random_next(RANDOM_REGISTER) % 2;
        reg_addr = 8'(random_next(RANDOM_REGISTER));
        reg_wdata = random_next(RANDOM_REGISTER);
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > REGISTER_TIMEOUT) fatal($sformatf("reg_ack for %h did not fall", register_address));
        end while (reg_ack && reg_rst_n);
        done = 1'b1;
      end
      register_accesses++;
      -> register_done;
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    while (register_busy) @(register_busy);
    register_busy = 1'b1;
    register_write_access = write;
    register_address = address;
    register_data = data;
    -> register_start;
    @(register_done);
    read_data = register_result;
    register_busy = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
    if (register_aborted) error($sformatf("write to %h lost to a register-clock reset", address));
    if (address >= ADDRESS_STRIPE_COLUMN && address < ADDRESS_COMMIT) staged_shadow[address - ADDRESS_STRIPE_COLUMN] = data;
    if (address == ADDRESS_COMMIT) begin
      staged_known = 1'b0;
      commits++;
    end
  endtask

  // STATUS.IDLE AGAINST THE PORTS
  // A beat, vector or fill beat taken in stays in the unit, or keeps its set in use, until its stripe's
  // last beat has been taken on both output ports. IDLE must therefore be low for a read that starts
  // after such a transfer and is acknowledged before that stripe is finished. A read acknowledged
  // before any transfer into the unit or commit since a core reset must see IDLE high. Beats without
  // cur_tuser and discarded fill beats bind neither way, since when they leave is not specified.
  function automatic int positions_finished();
    return display_position < history_position ? display_position : history_position;
  endfunction

  function automatic void check_idle_rule(input logic [31:0] status);
    if (window_generation != window_end_generation) return;
    if (window_accepted >= 0 && window_accepted >= window_done) idle_low_required++;
    if (!window_taken) idle_high_required++;
    if (status[3] && window_accepted >= 0 && window_accepted >= window_done)
      error($sformatf("STATUS %h: IDLE high while schedule %0d has been taken in and owes output beats", status,
                      window_accepted));
    if (!status[3] && !window_taken)
      error($sformatf("STATUS %h: IDLE low with nothing taken in or committed since the core reset", status));
  endfunction

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
    if (address == ADDRESS_STATUS && !register_aborted) check_idle_rule(data);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (!register_aborted && value !== expected) error($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  // The streams offer beats as soon as a core reset ends, so IDLE is judged by the port rule above.
  // The stripe's first beat then waits in the unit until its set is committed, and a second read
  // made once it has been taken must show IDLE low, also while the vectors are held back.
  task automatic check_status_empty(input string what);
    logic [31:0] value;
    int waited;
    register_read(ADDRESS_STATUS, value);
    if (value[31:4] != 0 || value[2:0] != 3'b001)
      error($sformatf("%s: STATUS read %h, expected ROOM and no entry in use", what, value));

    // first beat held without a set
    waited = 0;
    while (cur_position == 0 && cur_index == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (cur_position == 0 && cur_index == 0) error($sformatf("%s: no current beat taken in 400 cycles", what));
    register_read(ADDRESS_STATUS, value);
    if (value !== 32'h1)
      error($sformatf("%s: STATUS read %h with the stripe's first beat taken and no set committed, expected 00000001",
                      what, value));
  endtask

  function automatic logic [31:0] staged_mask(input int i);
    case (i)
      0: return 32'h0000_003F;
      1: return 32'h0000_03FF;
      2: return 32'h0000_FFFF;
      3: return 32'h0000_0F0F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic check_status(input string what);
    logic [31:0] status;
    register_read(ADDRESS_STATUS, status);
    if (status[31:4] != 0 || status[2:1] == 2'd3 && status[0] || status[2:1] != 2'd3 && !status[0])
      error($sformatf("%s: STATUS %h inconsistent", what, status));
  endtask

  task automatic check_staged(input string what);
    if (!staged_known) return;
    for (int i = 0; i < 8; i++)
      register_expect(ADDRESS_STRIPE_COLUMN + 8'(i), staged_shadow[i] & staged_mask(i), what);
  endtask

  // STATUS WHILE STRIPES RUN
  function automatic int positions_completed(input int committed);
    int done;
    done = display_position < history_position ? display_position : history_position;
    return done < committed ? done : committed;
  endfunction

  // A set is in use from its commit until its stripe's last beat has left the blend, and the
  // output ports hold that beat until both have taken it. So IDLE must be low for the whole read
  // while a committed stripe still owes a beat on either port. A stripe with 16 or more display
  // beats to go still holds its set, and one that both ports have finished has freed it.
  task automatic poll_status();
    logic [31:0] status;
    int committed;
    int done_before;
    int held;
    while (!streams_done) begin
      repeat (random_range(RANDOM_REGISTER, 0, 12)) @(posedge reg_clk);
      committed = sets_committed;
      done_before = positions_completed(committed);
      register_read(ADDRESS_STATUS, status);
      if (sets_committed != committed) continue;
      status_polls++;
      held = 0;
      for (int p = display_position; p < committed; p++)
        if (p > display_position || beats_at(p) - display_index >= 16) held++;
      if (status[31:4] != 0 || status[0] != (status[2:1] != 2'd3))
        error($sformatf("STATUS %h in mid-traffic: ROOM does not follow ENTRIES", status));
      if (status[3] && positions_completed(committed) < committed)
        error($sformatf("STATUS %h: IDLE high while %s still owes output beats", status,
                        beat_place(display_position, display_index)));
      if (int'(status[2:1]) < held)
        error($sformatf("STATUS %h: ENTRIES below the %0d sets whose stripes are still running", status, held));
      if (int'(status[2:1]) > committed - done_before)
        error($sformatf("STATUS %h: ENTRIES above the %0d committed sets whose stripes are not finished", status,
                        committed - done_before));
    end
    $display("INFO %0d STATUS reads while the streams ran", status_polls);
  endtask

  // Between stripes no set is in use and both output ports are empty, while the current stream
  // offers beats without cur_tuser that must be taken and discarded. A beat on its way to the discard
  // may hold IDLE low, so IDLE is required high only once the stream has paused for 16 cycles.
  task automatic check_idle_gap();
    int discards_before;
    logic [31:0] status;
    discards_before = gap_discards;
    for (int i = 0; i < 2; i++) begin
      repeat (random_range(RANDOM_REGISTER, 0, 8)) @(posedge reg_clk);
      register_read(ADDRESS_STATUS, status);
      if ((status & ~32'h8) !== (STATUS_EMPTY & ~32'h8))
        error($sformatf("STATUS between stripes with beats discarded: read %h, expected ROOM and no entry in use",
                        status));
    end
    cur_pause = 1'b1;
    while (cur_holding) @(posedge clk);
    repeat (16) @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      repeat (random_range(RANDOM_REGISTER, 0, 8)) @(posedge reg_clk);
      register_expect(ADDRESS_STATUS, STATUS_EMPTY, "STATUS between stripes with the current stream paused");
    end
    cur_pause = 1'b0;
    register_expect(ADDRESS_FILLS_OWED, 32'h0, "FILLS_OWED between stripes");
    if (gap_discards == discards_before) error("no beat without cur_tuser taken between stripes");
    $display("INFO %0d beats discarded between stripes before cycle %0d", gap_discards - discards_before, cycle);
  endtask

  // SETTINGS
  task automatic program_set(input int stripe);
    logic [31:0] status;
    register_read(ADDRESS_STATUS, status);
    while (!status[0]) begin
      repeat (8) @(posedge reg_clk);
      register_read(ADDRESS_STATUS, status);
    end
    for (int i = 0; i < 8; i++) register_write(ADDRESS_STRIPE_COLUMN + 8'(i), stripe_settings[stripe][i]);
    register_write(ADDRESS_COMMIT, 32'h1);
    sets_committed++;
  endtask

  // Sets are committed in schedule order as soon as the queue has room. A set whose gate is given
  // waits until the display stream has passed that beat.
  int commit_gate_position [MAX_SCHEDULE];
  int commit_gate_index [MAX_SCHEDULE];
  task automatic wait_display(input int position, input int index);
    while (display_position < position || display_position == position && display_index < index) @(posedge clk);
  endtask

  task automatic feed_sets(input int from_position);
    for (int p = from_position; p < schedule_length; p++) begin
      if (commit_gate_position[p] >= 0) begin
        wait_display(commit_gate_position[p], commit_gate_index[p]);
        $display("INFO set for schedule %0d committed late at cycle %0d, vectors at %0d:%0d", p, cycle, vector_position,
                 vector_index);
      end
      if (p == gap_position) begin
        wait_display(p, 0);
        while (history_position < p) @(posedge clk);
        check_idle_gap();
      end
      program_set(schedule[p]);
      if (p == gap_position) gap_closed = 1'b0;
    end
  endtask

  // RESETS
  task automatic restart_streams(input int position, input int untagged);
    cur_position = position;
    cur_index = 0;
    cur_untagged_left = untagged;
    cur_holding = 1'b0;
    vector_position = position;
    vector_index = 0;
    vector_holding = 1'b0;
    request_position = position;
    request_index = 0;
    display_position = position;
    display_index = 0;
    history_position = position;
    history_index = 0;
    streams_done = 1'b0;
  endtask

  task automatic core_reset(input int hold_cycles, input int position, input int untagged);
    @(posedge clk);
    #(period_ns * 0.1 * random_range(RANDOM_MAIN, 1, 4));
    rst_n = 1'b0;
    reset_generation++;
    fabric_clear();
    cur_tvalid = 1'b0;
    cur_holding = 1'b0;
    mv_valid = 1'b0;
    vector_holding = 1'b0;
    for (int i = 0; i < 8; i++) staged_shadow[i] = '0;
    staged_known = 1'b1;
    sets_committed = 0;
    accepted_position = -1;
    anything_taken = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    restart_streams(position, untagged);
    #(period_ns * 0.1 * random_range(RANDOM_MAIN, 1, 4));
    rst_n = 1'b1;
    $display("INFO core reset of %0d cycles released at cycle %0d, streams restart at schedule %0d", hold_cycles, cycle,
             position);
  endtask

  // With drop_request the master is reset with the port and its request falls at once.
  task automatic register_reset(input int hold_cycles, input bit drop_request);
    reg_rst_n = 1'b0;
    if (drop_request) reg_req = 1'b0;
    repeat (hold_cycles) @(posedge reg_clk);
    #(REGISTER_PERIOD_NS * 0.1 * random_range(RANDOM_MAIN, 1, 4));
    reg_rst_n = 1'b1;
    $display("INFO register-clock reset of %0d cycles, request %s, released at cycle %0d", hold_cycles,
             drop_request ? "dropped" : "held", cycle);
  endtask

  task automatic power_on();
    fork
      begin
        repeat (4) @(posedge clk);
        repeat (3) @(posedge reg_clk);
        checks_enabled = 1'b1;
      end
    join_none
    repeat (8) @(posedge reg_clk);
    #(REGISTER_PERIOD_NS * 0.3);
    reg_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // first access after reset
    register_expect(ADDRESS_ID, ID_VALUE, "ID after reset");
    register_expect(ADDRESS_STATUS, STATUS_EMPTY, "STATUS after reset");
    for (int address = ADDRESS_FILL_DISCARDS; address <= ADDRESS_COMMIT_DROPS; address++)
      if (address != ADDRESS_STATUS) register_expect(8'(address), 32'h0, "register after reset");
    register_expect(8'h0E, 32'h0, "unused address after reset");
    register_expect(8'hFF, 32'h0, "unused address after reset");
    for (int i = 0; i < 8; i++) staged_shadow[i] = '0;
    staged_known = 1'b1;
  endtask

  // COMPLETION
  task automatic wait_streams_done();
    wait (streams_done);
    while (tiles_outstanding() > 0 || fill_holding || duplicate_pending) @(posedge clk);
    repeat (300) @(posedge clk);
  endtask

  task automatic final_checks(input int expected_drops);
    int expected_discards;
    expected_discards = fill_bad_beats;
    if (tiles_outstanding() != 0) error($sformatf("%0d tiles requested and not fully taken", tiles_outstanding()));
    register_expect(ADDRESS_STATUS, STATUS_EMPTY, "STATUS at the end");
    register_expect(ADDRESS_FILLS_OWED, 32'h0, "FILLS_OWED at the end");
    register_expect(ADDRESS_FILL_DISCARDS, expected_discards > 65535 ? 32'hFFFF : 32'(expected_discards),
                    "FILL_DISCARDS at the end");
    register_expect(ADDRESS_COMMIT_DROPS, expected_drops, "COMMIT_DROPS at the end");
    if (expected_discards > 0) begin
      register_write(ADDRESS_FILL_DISCARDS, 32'h0);
      register_expect(ADDRESS_FILL_DISCARDS, 32'h0, "FILL_DISCARDS after its clear");
    end
    $display("INFO bad fill beats sent: %0d slot above 47, %0d row above 8, %0d duplicates, %0d for slots not waiting, %0d for resident slots",
             bad_kind_count[0], bad_kind_count[1], bad_kind_count[2], bad_kind_count[3], bad_kind_count[4]);
    if (late_percent > 0) begin
      int covered;
      covered = 0;
      for (int k = 0; k < SLOTS; k++) if (late_slot_seen[k]) covered++;
      $display("INFO late beats reached %0d of %0d slots, %0d not sent because the slot could be free", covered, SLOTS,
               late_dropped);
      if (late_percent >= 100 && covered < SLOTS) error($sformatf("late beats reached only %0d of %0d slots", covered, SLOTS));
    end
    $display("INFO latency_cycles max %0d at %s, %0d after the first line of each stripe", latency_max,
             beat_place(latency_position, latency_index), latency_inner_max);
  endtask

  // Interior block rows run from the first output beat of block row 1 to the last one of the
  // second-last block row, so stripe start and end stalls stay out.
  function automatic real measure_throughput(input bit required);
    real worst;
    bit measured;
    string order_names [5];
    order_names = '{"in order", "interleaved", "out of order", "row 0 late", "mixed"};
    worst = 0.0;
    measured = 1'b0;
    for (int p = 0; p < schedule_length; p++) begin
      real rate;
      int cycles;
      if (throughput_first[p] < 0 || throughput_last[p] < 0 || schedule_order[p] == ORDER_ROW0_LAST) continue;
      cycles = throughput_last[p] - throughput_first[p] + 1;
      rate = 4.0 * (beats_at(p) - 512) / cycles;
      $display("INFO stripe %0d (schedule %0d), fills %s: %0d interior beats in %0d cycles, %0.3f pixels per cycle",
               schedule[p], p, order_names[schedule_order[p]], beats_at(p) - 512, cycles, rate);
      if (required && cycles > beats_at(p) - 512)
        error($sformatf("stripe %0d (schedule %0d) with fills %s reached %0.3f pixels per cycle, not 4", schedule[p], p,
                        order_names[schedule_order[p]], rate));
      if (!measured || rate < worst) worst = rate;
      measured = 1'b1;
    end
    if (!measured) error("no stripe with interior block rows to measure");
    return worst;
  endfunction

  // With tiles resident and no back-pressure the only stall allowed is the flush at a stripe end.
  function automatic void print_figures();
    real worst;
    worst = measure_throughput(1'b0);
    $display("INFO longest cur_tready stall %0d cycles", cur_stall_max);
    if (cur_stall_max > 40) error($sformatf("cur_tready low for %0d cycles with tiles resident", cur_stall_max));
    $display("FIGURE pixels_per_cycle %0.3f", worst);
    $display("FIGURE latency_cycles %0d", latency_max);
  endfunction

  // RUNS
  task automatic run_streams_plain();
    int ahead;
    ahead = schedule_length < 3 ? schedule_length : 3;
    for (int p = 0; p < ahead; p++) program_set(schedule[p]);
    restart_streams(0, 0);
    streams_running = 1'b1;
    fork
      poll_status();
    join_none
    feed_sets(ahead);
    wait_streams_done();
    final_checks(0);
  endtask

  task automatic run_settings();
    logic [31:0] status;

    // Commit without room. The staged registers then hold values unlike every field of the oldest
    // set, which none of its tile requests or beats may show.
    for (int p = 0; p < 3 && p < schedule_length; p++) program_set(schedule[p]);
    for (int i = 0; i < 8; i++) register_write(ADDRESS_STRIPE_COLUMN + 8'(i), ~stripe_settings[schedule[0]][i]);
    register_write(ADDRESS_COMMIT, 32'h1);
    commits--;
    staged_known = 1'b1;
    register_expect(ADDRESS_STATUS, 32'h6, "STATUS with three sets committed");
    register_expect(ADDRESS_COMMIT_DROPS, 32'h1, "COMMIT_DROPS after a commit without room");
    check_staged("staged registers after a commit without room");
    register_write(ADDRESS_COMMIT_DROPS, 32'h0);
    register_expect(ADDRESS_COMMIT_DROPS, 32'h0, "COMMIT_DROPS after its clear");

    // mid-stripe and late commits, and an idle gap before schedule 4
    restart_streams(0, 0);
    streams_running = 1'b1;
    fork
      poll_status();
    join_none
    commit_gate_position[schedule_length - 1] = schedule_length - 2;
    commit_gate_index[schedule_length - 1] = beats_at(schedule_length - 2) / 2;
    feed_sets(3);
    wait_streams_done();
    final_checks(0);
  endtask

  task automatic traffic_round();
    logic [31:0] value;
    logic [31:0] written;

    register_write(ADDRESS_ID, random_next(RANDOM_REGISTER));
    register_expect(ADDRESS_ID, ID_VALUE, "ID after a write to it");
    check_status("STATUS in mid-stripe");
    register_expect(ADDRESS_FILL_DISCARDS, 32'h0, "FILL_DISCARDS in mid-stripe");
    register_read(ADDRESS_FILLS_OWED, value);
    if (value > 9 * SLOTS) error($sformatf("FILLS_OWED %h in mid-stripe", value));
    register_expect(ADDRESS_COMMIT, 32'h0, "COMMIT read");
    register_expect(ADDRESS_COMMIT_DROPS, 32'h0, "COMMIT_DROPS in mid-stripe");

    // staged registers read back
    for (int i = 0; i < 8; i++) begin
      written = random_next(RANDOM_REGISTER);
      register_write(ADDRESS_STRIPE_COLUMN + 8'(i), written);
      register_expect(ADDRESS_STRIPE_COLUMN + 8'(i), written & staged_mask(i), "staged register read back");
    end
    staged_known = 1'b1;

    // unused addresses
    value = 32'(random_range(RANDOM_REGISTER, 8'h0E, 8'hFF));
    register_write(8'(value), random_next(RANDOM_REGISTER));
    register_expect(8'(value), 32'h0, "unused address after a write");
    check_staged("staged registers after a write to an unused address");

    // Reads alternate between two registers, so that a stale answer left by a register-clock reset
    // shows as a wrong value.
    register_safe = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) register_expect(ADDRESS_ID, ID_VALUE, "ID read near a register-clock reset");
      else register_expect(ADDRESS_STRIPE_COLUMN + 8'(i), staged_shadow[i] & staged_mask(i),
                           "staged register read near a register-clock reset");
    end
    register_safe = 1'b0;
    check_staged("staged registers after register traffic");
  endtask

  task automatic run_register_reset();
    int next_position;
    logic [31:0] status;
    int resets_done;

    resets_done = 0;
    restart_streams(0, 0);
    streams_running = 1'b1;
    next_position = 0;
    fork
      begin
        wait_display(schedule_length / 3, beats_at(schedule_length / 3) / 2);
        while (resets_done == 0) begin
          wait (register_safe);
          repeat (random_range(RANDOM_MAIN, 0, 4)) @(posedge reg_clk);
          if (register_safe) begin
            @(posedge reg_clk);
            #(REGISTER_PERIOD_NS * 0.1 * random_range(RANDOM_MAIN, 1, 4));
            register_reset(random_range(RANDOM_MAIN, 4, 10), 1'b1);
            resets_done++;
          end
        end

        // second reset just after reg_ack
        wait_display(schedule_length * 2 / 3, beats_at(schedule_length * 2 / 3) / 2);
        while (resets_done == 1) begin
          wait (register_safe);
          @(posedge reg_ack);
          #(REGISTER_PERIOD_NS * 0.1 * random_range(RANDOM_MAIN, 1, 8));
          if (register_safe && reg_req) begin
            register_reset(random_range(RANDOM_MAIN, 4, 10), 1'b0);
            resets_done++;
          end
        end
      end
    join_none
    while (!streams_done) begin
      if (next_position < schedule_length) begin
        register_read(ADDRESS_STATUS, status);
        if (status[0]) begin
          program_set(schedule[next_position]);
          next_position++;
          continue;
        end
      end
      traffic_round();
    end
    if (resets_done != 2) error("register-clock resets did not happen in mid-traffic");
    wait_streams_done();
    final_checks(0);
  endtask

  task automatic run_core_reset();
    bit read_done;
    bit write_done;
    int column;

    column = int'(stripe_settings[schedule[0]][0]);
    restart_streams(0, 0);
    streams_running = 1'b1;
    program_set(schedule[0]);

    // reset during a read
    wait_display(0, beats_at(0) * 35 / 100);
    cur_pause = 1'b1;
    history_hold_low = 1'b1;
    repeat (120) @(posedge clk);
    fork
      begin
        @(negedge rst_n);
        repeat (2) @(posedge clk);
        history_hold_low = 1'b0;
      end
    join_none
    read_done = 1'b0;
    fork
      begin
        register_expect(ADDRESS_ID, ID_VALUE, "ID read across a core reset");
        read_done = 1'b1;
      end
    join_none
    #(random_range(RANDOM_MAIN, 0, 12000) * 0.001);
    core_reset(60, 0, 3);
    cur_pause = 1'b0;
    wait (read_done);
    check_status_empty("STATUS after a core reset");
    register_expect(ADDRESS_STRIPE_COLUMN, 32'h0, "STRIPE_COLUMN after a core reset");
    register_expect(ADDRESS_FILLS_OWED, 32'h0, "FILLS_OWED after a core reset");
    program_set(schedule[0]);

    // reset with no tile resident
    fabric_hold = 1'b1;
    repeat (600) @(posedge clk);
    register_expect(ADDRESS_FILLS_OWED, 9 * requests_taken - fill_good_beats, "FILLS_OWED with fills held back");
    $display("INFO %0d tile requests held back before the second core reset", requests_taken);
    write_done = 1'b0;
    fork
      begin
        repeat (20) @(posedge clk);
        register_write(ADDRESS_STRIPE_COLUMN, column);
        write_done = 1'b1;
      end
    join_none
    vector_pause = 1'b1;
    core_reset(60, 0, 0);
    fabric_hold = 1'b0;
    wait (write_done);
    register_expect(ADDRESS_STRIPE_COLUMN, column, "STRIPE_COLUMN written during a core reset");
    check_status_empty("STATUS after a write during a core reset, vectors held back");
    vector_pause = 1'b0;
    program_set(schedule[0]);

    // reset with display held back
    wait_display(0, beats_at(0) * 60 / 100);
    display_hold_low = 1'b1;
    repeat (80) @(posedge clk);
    fork
      begin
        @(negedge rst_n);
        repeat (2) @(posedge clk);
        display_hold_low = 1'b0;
      end
    join_none
    core_reset(40, 0, 2);
    check_status_empty("STATUS in the first cycle after a core reset");
    program_set(schedule[0]);

    // reset with a request pending
    request_hold_low = 1'b1;
    repeat (100) @(posedge clk);
    if (!treq_valid) error("no tile request pending after 100 cycles with treq_ready low");
    core_reset(20, 0, 0);
    request_hold_low = 1'b0;
    program_set(schedule[0]);

    // reset in mid-block with every stream moving
    wait_display(0, beats_at(0) * random_range(RANDOM_MAIN, 20, 80) / 100);
    core_reset(random_range(RANDOM_MAIN, 4, 12), 0, 1);
    check_status_empty("STATUS in the first cycle after a reset in mid-block");
    program_set(schedule[0]);

    wait_streams_done();
    final_checks(0);
  endtask

  // ACCESSES ACROSS A REGISTER-CLOCK RESET
  localparam int COMMIT_TRIALS = 24;
  localparam real COMMIT_SWEEP_NS = 35.0;      // span of reset points, from one reg_clk cycle before reg_req rises
  localparam int RESTART_KINDS = 6;
  localparam int CORE_RESET_TRIALS = 2;
  localparam real CORE_RESET_FROM_NS = 5.0;    // reset points that cut off a COMMIT after it reached the clk side
  localparam real CORE_RESET_TO_NS = 15.0;

  int      restart_kind_count [RESTART_KINDS];
  int      read_kind_count [RESTART_KINDS];
  int      restart_written_early = 0;          // cut off after the vector unit took its set
  int      restart_written_late = 0;           // set taken only after the restart rose
  int      core_reset_written = 0;             // cut off after the vector unit took its set, then a core reset
  int      core_reset_unwritten = 0;
  realtime vector_time = 0.0;
  realtime restart_reset_edge_time = 0.0;
  bit      restart_reset_over = 1'b0;

  always @(posedge clk) if (mv_valid && mv_ready) vector_time = $realtime;

  function automatic string restart_kind_name(input int kind);
    case (kind)
      0: return "cut off, reset in effect as reg_req is first sampled";
      1: return "cut off, reset between reg_req rising and its first sample";
      2: return "cut off, reset after reg_req was sampled";
      3: return "answered at the edge where the reset takes effect";
      4: return "answered at the first edge that samples the reset";
      default: return "answered before the reset";
    endcase
  endfunction

  function automatic void randomize_register_lines();
    reg_we = random_next(RANDOM_REGISTER) % 2;
    reg_addr = 8'(random_next(RANDOM_REGISTER));
    reg_wdata = random_next(RANDOM_REGISTER);
  endfunction

  // The reset falls offset_ns after reg_req rises, or before it for a negative offset. The master
  // judges the access by reg_ack and reg_rst_n sampled at each rising reg_clk edge. Without reg_ack by
  // the second edge that samples reg_rst_n low it is cut off, and it is started again once reg_rst_n
  // is high. With core_position zero or above, a core reset that restarts the streams there comes
  // between a cut-off access and its restart.
  task automatic access_across_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                     input real offset_ns, input int hold_cycles, input int restart_delay,
                                     input int core_position, output int kind, output realtime restart_time,
                                     output logic [31:0] read_data);
    string   name;
    string   note;
    realtime first_edge_time;
    real     release_ns;
    int      low_edges;
    int      edges;
    int      answer_edge;
    int      reset_edge;
    int      waited;

    while (register_busy) @(register_busy);
    register_busy = 1'b1;
    name = write ? "COMMIT" : $sformatf("read of %h", address);
    release_ns = REGISTER_PERIOD_NS * 0.1 * random_range(RANDOM_MAIN, 1, 4);
    restart_reset_over = 1'b0;
    restart_time = 0.0;
    first_edge_time = 0.0;
    read_data = '0;

    // reset
    @(negedge reg_clk);
    fork
      begin
        #(REGISTER_PERIOD_NS + offset_ns);
        reg_rst_n = 1'b0;
        @(posedge reg_clk);
        restart_reset_edge_time = $realtime;
        repeat (hold_cycles - 1) @(posedge reg_clk);
        #(release_ns);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        restart_reset_over = 1'b1;
      end
    join_none

    // first attempt
    @(posedge reg_clk);
    low_edges = reg_rst_n ? 0 : 1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    answer_edge = 0;
    while (answer_edge == 0 && low_edges < 2) begin
      @(posedge reg_clk);
      edges++;
      if (edges == 1) first_edge_time = $realtime;
      if (reg_ack) begin
        answer_edge = edges;
        read_data = reg_rdata;
      end else if (reg_rst_n) low_edges = 0;
      else low_edges++;
      if (edges > REGISTER_TIMEOUT) begin
        fatal($sformatf("%s neither acknowledged nor cut off", name));
        break;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    randomize_register_lines();

    // restart of a cut-off access
    if (answer_edge == 0) begin
      wait (reg_rst_n);
      if (core_position >= 0) core_reset(random_range(RANDOM_MAIN, 4, 12), core_position, 0);
      repeat (restart_delay) @(negedge reg_clk);
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      restart_time = $realtime;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!reg_ack && waited <= REGISTER_TIMEOUT);
      if (!reg_ack) fatal($sformatf("restarted %s not acknowledged", name));
      read_data = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      randomize_register_lines();
    end

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited <= REGISTER_TIMEOUT);
    if (reg_ack) fatal($sformatf("reg_ack for %s did not fall", name));
    wait (restart_reset_over);

    // Both times are rising reg_clk edges, so the difference is a whole number of periods.
    reset_edge = 1 + int'((restart_reset_edge_time - first_edge_time) / REGISTER_PERIOD_NS);
    if (answer_edge == 0) kind = reset_edge <= 0 ? 0 : reset_edge == 1 ? 1 : 2;
    else if (reset_edge == answer_edge - 1) kind = 3;
    else if (reset_edge == answer_edge) kind = 4;
    else if (reset_edge > answer_edge) kind = 5;
    else begin
      kind = 5;
      error($sformatf("%s acknowledged at edge %0d, after a reset first sampled at edge %0d took effect", name,
                      answer_edge, reset_edge));
    end
    if (write) restart_kind_count[kind]++;
    else read_kind_count[kind]++;
    note = answer_edge == 0 && core_position >= 0 ? ", core reset before the restart" : "";
    $display("INFO %s with reg_rst_n low %0.3f ns after reg_req rose for %0d cycles, first sampled at edge %0d: %s%s",
             name, offset_ns, hold_cycles, reset_edge, restart_kind_name(kind), note);
    register_accesses++;
    register_busy = 1'b0;
  endtask

  // The run starts as the register-clock reset run and goes on, after a core reset, with a sweep of
  // reset points across COMMIT. Sets are committed in batches of one to three while the vectors are
  // held back, so that no set is freed and ENTRIES must rise by exactly one for each COMMIT. A batch
  // starts once every earlier stripe is finished, with the next stripe's first vector in the port
  // register and its second offered, so the second vector's transfer shows when the first COMMIT of
  // the batch reached the vector unit. Its first set is also read back across a reset.
  //
  // A COMMIT with a core reset before its restart commits the settings as that reset left them, so
  // the batch holds one set of reset values. A second core reset clears it, and the stripe's own set
  // is committed again without a register-clock reset.
  task automatic run_commit_restart();
    real     offsets [COMMIT_TRIALS];
    bit      core_between [COMMIT_TRIALS];
    int      core_trials;
    int      position;
    int      batch;
    int      kind;
    realtime restart_time;
    realtime vector_before;
    logic [31:0] status;
    logic [31:0] value;

    // register-clock resets in mid-traffic
    run_register_reset();
    $display("INFO register-clock reset part: display_beats=%0d history_beats=%0d requests=%0d fill_beats=%0d commits=%0d register_accesses=%0d register_aborts=%0d idle_low_required=%0d idle_high_required=%0d cycles=%0d errors=%0d",
             display_beats_checked, history_beats_checked, requests_total, fill_beats_total, commits,
             register_accesses, register_aborts, idle_low_required, idle_high_required, cycle, errors);

    // fresh schedule after a core reset
    streams_running = 1'b0;
    cur_gap_percent = 0;
    fill_latency_min = 32;
    fill_latency_max = 64;
    schedule_length = 0;
    for (int p = 0; p < COMMIT_TRIALS; p++) schedule_add(p % stripe_count, 0, ORDER_INTERLEAVED);
    schedule_finish();
    core_reset(16, 0, 0);
    register_expect(ADDRESS_STATUS, STATUS_EMPTY, "STATUS after the core reset ahead of the COMMIT sweep");
    check_staged("staged registers after the core reset ahead of the COMMIT sweep");

    // reset points, shuffled
    for (int i = 0; i < COMMIT_TRIALS; i++) begin
      real phase;
      offsets[i] = -REGISTER_PERIOD_NS + COMMIT_SWEEP_NS * (i + 0.05 + 0.9 * random_range(RANDOM_MAIN, 0, 1000) / 1000.0) /
                   COMMIT_TRIALS;

      // A reset on a rising edge would race the master's own sampling, so it moves 100 ps later.
      phase = (offsets[i] + 1.5 * REGISTER_PERIOD_NS) / REGISTER_PERIOD_NS;
      phase = phase - $floor(phase);
      if (phase < 0.01 || phase > 0.99) offsets[i] += 0.1;
    end
    for (int i = COMMIT_TRIALS - 1; i > 0; i--) begin
      int other;
      real swap;
      other = random_range(RANDOM_MAIN, 0, i);
      swap = offsets[i];
      offsets[i] = offsets[other];
      offsets[other] = swap;
    end
    for (int k = 0; k < RESTART_KINDS; k++) begin
      restart_kind_count[k] = 0;
      read_kind_count[k] = 0;
    end

    // core resets between a cut-off COMMIT and its restart
    core_trials = 0;
    for (int p = 0; p < COMMIT_TRIALS; p++) begin
      core_between[p] = core_trials < CORE_RESET_TRIALS && offsets[p] >= CORE_RESET_FROM_NS && offsets[p] < CORE_RESET_TO_NS;
      if (core_between[p]) core_trials++;
    end

    restart_streams(0, 0);
    streams_running = 1'b1;
    position = 0;
    while (position < schedule_length && !stop_requested) begin
      batch = random_range(RANDOM_MAIN, 1, 3);
      if (batch > schedule_length - position) batch = schedule_length - position;
      if (core_between[position]) batch = 1;
      for (int k = 1; k < batch; k++) if (core_between[position + k]) batch = k;

      // earlier stripes finished, next vector offered
      while (positions_finished() < position || !(vector_position == position && vector_index > 0 && vector_holding))
        @(posedge clk);
      vector_pause = 1'b1;
      repeat (16) @(posedge clk);
      register_read(ADDRESS_STATUS, status);
      if (status[31:4] != 0 || status[2:0] != 3'b001)
        error($sformatf("STATUS %h before a batch of commits, expected ROOM and no entry in use", status));

      for (int k = 0; k < batch; k++) begin
        logic [31:0] expected;
        for (int i = 0; i < 8; i++) register_write(ADDRESS_STRIPE_COLUMN + 8'(i), stripe_settings[schedule[position]][i]);

        // staged register read
        if (k == 0) begin
          int field;
          field = random_range(RANDOM_REGISTER, 0, 7);
          access_across_reset(1'b0, ADDRESS_STRIPE_COLUMN + 8'(field), '0,
                              offsets[(position + COMMIT_TRIALS / 2) % COMMIT_TRIALS], random_range(RANDOM_MAIN, 4, 10),
                              random_range(RANDOM_MAIN, 0, 3), -1, kind, restart_time, value);
          if (value !== (staged_shadow[field] & staged_mask(field)))
            error($sformatf("read of %h across a register-clock reset (%s) returned %h, expected %h",
                            ADDRESS_STRIPE_COLUMN + 8'(field), restart_kind_name(kind), value,
                            staged_shadow[field] & staged_mask(field)));
        end

        if (core_between[position]) cur_pause = 1'b1;
        vector_before = vector_time;
        access_across_reset(1'b1, ADDRESS_COMMIT, random_next(RANDOM_REGISTER), offsets[position],
                            random_range(RANDOM_MAIN, 4, 10), random_range(RANDOM_MAIN, 0, 3),
                            core_between[position] ? position : -1, kind, restart_time, value);
        commits++;
        sets_committed++;
        if (k == 0 && kind <= 2 && vector_time != vector_before) begin
          if (vector_time < restart_time) restart_written_early++;
          else restart_written_late++;
        end

        // one more set in use
        expected = 32'((k + 1) << 1) | 32'(k + 1 < 3);
        register_read(ADDRESS_STATUS, status);
        if (status !== expected)
          error($sformatf("STATUS %h after COMMIT %0d of its batch (%s), expected %h", status, k + 1,
                          restart_kind_name(kind), expected));
        register_expect(ADDRESS_COMMIT_DROPS, 32'h0, "COMMIT_DROPS after a COMMIT across a register-clock reset");

        // set of reset values cleared, own set committed again
        if (core_between[position] && kind <= 2) begin
          if (vector_time != vector_before) core_reset_written++;
          else core_reset_unwritten++;
          check_staged("staged registers after a core reset between a COMMIT and its restart");
          core_reset(random_range(RANDOM_MAIN, 4, 12), position, 0);
          register_expect(ADDRESS_STATUS, STATUS_EMPTY, "STATUS after the core reset that clears the set of reset values");
          cur_pause = 1'b0;
          for (int i = 0; i < 8; i++) register_write(ADDRESS_STRIPE_COLUMN + 8'(i), stripe_settings[schedule[position]][i]);
          register_write(ADDRESS_COMMIT, 32'h1);
          sets_committed++;
          register_expect(ADDRESS_STATUS, 32'h3, "STATUS after the stripe's own set is committed again");
        end
        cur_pause = 1'b0;
        position++;
      end
      vector_pause = 1'b0;
    end

    wait_streams_done();
    final_checks(0);

    for (int k = 0; k < RESTART_KINDS; k++) $display("INFO %0d COMMITs %s", restart_kind_count[k], restart_kind_name(k));
    for (int k = 0; k < RESTART_KINDS; k++) $display("INFO %0d reads %s", read_kind_count[k], restart_kind_name(k));
    $display("INFO %0d cut-off COMMITs reached the vector unit before their restart, %0d after it",
             restart_written_early, restart_written_late);
    $display("INFO %0d cut-off COMMITs with a core reset before their restart, %0d of them after the vector unit took the set",
             core_reset_written + core_reset_unwritten, core_reset_written);
    for (int k = 1; k < 5; k++)
      if (restart_kind_count[k] == 0) error($sformatf("no COMMIT %s", restart_kind_name(k)));
    if (restart_written_early == 0) error("no cut-off COMMIT reached the vector unit before its restart");
    if (read_kind_count[0] + read_kind_count[1] + read_kind_count[2] == 0) error("no read cut off and restarted");
    if (core_reset_written == 0)
      error("no COMMIT that reached the vector unit was cut off and followed by a core reset before its restart");
  endtask

  // CONFIGURATION
  function automatic void configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int i = 0; i < 8; i++) random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (i + 1) + 1;
    for (int i = 0; i < 8; i++) void'(random_next(i));

    if (test_name == "edges") case_name = "edges";
    else if (test_name == "workload" || test_name == "fills") case_name = "workload";
    else if (test_name == "settings" || test_name == "reg_reset" || test_name == "commit_restart")
      case_name = "settings";
    else if (test_name == "core_reset") case_name = "short";
    else case_name = "random";
    void'($value$plusargs("case=%s", case_name));

    for (int t = 0; t < MAX_SEQUENCE; t++) begin
      cur_cycle[t] = 0;
      cur_generation[t] = -1;
    end
    for (int p = 0; p < MAX_SCHEDULE; p++) begin
      commit_gate_position[p] = -1;
      commit_gate_index[p] = 0;
    end
    for (int k = 0; k < 5; k++) bad_kind_count[k] = 0;
    for (int k = 0; k < SLOTS; k++) late_slot_seen[k] = 1'b0;
    fabric_clear();
    load_case();
  endfunction

  function automatic void plain_schedule(input int order);
    for (int s = 0; s < stripe_count; s++) schedule_add(s, 0, order);
  endfunction

  function automatic void choose_run();
    if (test_name == "workload") begin
      cur_start_fills = 144;
      for (int s = 0; s < stripe_count; s++) schedule_add(s, 0, s % 3);
    end else if (test_name == "random") begin
      cur_gap_percent = 20;
      vector_gap_percent = 20;
      display_stall_percent = 25;
      history_stall_percent = 25;
      request_stall_percent = 20;
      fill_latency_min = 16;
      fill_latency_max = 200;
      bad_percent = 4;
      late_percent = 100;
      plain_schedule(ORDER_MIXED);
    end else if (test_name == "edges") begin
      cur_gap_percent = 10;
      vector_gap_percent = 10;
      display_stall_percent = 10;
      history_stall_percent = 10;
      request_stall_percent = 10;
      fill_latency_min = 16;
      fill_latency_max = 120;
      late_percent = 100;
      plain_schedule(ORDER_RANDOM);
    end else if (test_name == "disp_backpressure") begin
      display_stall_percent = 50;
      fill_latency_min = 32;
      fill_latency_max = 64;
      late_percent = 50;
      plain_schedule(ORDER_INTERLEAVED);
    end else if (test_name == "hist_backpressure") begin
      history_stall_percent = 50;
      fill_latency_min = 32;
      fill_latency_max = 64;
      late_percent = 50;
      plain_schedule(ORDER_RANDOM);
    end else if (test_name == "fills") begin
      fill_latency_min = 48;
      fill_latency_max = 64;
      row0_delay_min = 300;
      row0_delay_max = 700;
      bad_percent = 3;
      cur_start_fills = 144;
      schedule_add(0, 0, ORDER_IN_ORDER);
      schedule_add(1 % stripe_count, 0, ORDER_INTERLEAVED);
      schedule_add(0, 0, ORDER_RANDOM);
      schedule_add(1 % stripe_count, 0, ORDER_ROW0_LAST);
    end else if (test_name == "settings") begin
      plain_schedule(ORDER_IN_ORDER);
      gap_position = schedule_length;
      gap_closed = 1'b1;
      schedule_add(0, 0, ORDER_IN_ORDER);
      schedule_add(1 % stripe_count, 3, ORDER_IN_ORDER);
    end else if (test_name == "reg_reset" || test_name == "commit_restart") begin
      cur_gap_percent = 10;
      display_stall_percent = 10;
      history_stall_percent = 10;
      plain_schedule(ORDER_INTERLEAVED);
    end else if (test_name == "core_reset") begin
      fill_latency_min = 32;
      fill_latency_max = 64;
      schedule_add(0, 0, ORDER_IN_ORDER);
    end else begin
      fatal($sformatf("unknown test %s", test_name));
    end
  endfunction

  initial begin
    configure();
    $display("RUN test=%s case=%s seed=%0d period_ns=%0.3f", test_name, case_name, seed, period_ns);
    if (!stop_requested) choose_run();
    if (!stop_requested) schedule_finish();
    if (!stop_requested) begin
      configured = 1'b1;
      power_on();

      if (test_name == "settings") run_settings();
      else if (test_name == "reg_reset") run_register_reset();
      else if (test_name == "core_reset") run_core_reset();
      else if (test_name == "commit_restart") run_commit_restart();
      else run_streams_plain();

      if (test_name == "workload") print_figures();
      if (test_name == "fills") void'(measure_throughput(1'b1));
      finish_run();
    end
  end

endmodule
