// History path from vectors and tile fills to warped history beats in current-stream order.
module sru_history #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                mv_valid,
  output logic                mv_ready,
  input  logic [31:0]         mv_data,

  output logic                treq_valid,
  input  logic                treq_ready,
  output logic [47:0]         treq_data,

  input  logic                fill_tvalid,
  output logic                fill_tready,
  input  logic [255:0]        fill_tdata,
  input  logic [5:0]          fill_tid,
  input  logic [3:0]          fill_tuser,
  input  logic                fill_tlast,

  input  logic                settings_valid,
  input  logic [1:0]          settings_index,
  input  logic [5:0]          settings_column,
  input  logic [9:0]          settings_rows,
  input  logic [15:0]         settings_occ_threshold,
  output logic                settings_take,

  output logic                fill_discard,
  output logic [8:0]          fills_owed,
  output logic                history_busy,

  output logic                history_valid,
  input  logic                history_pop,
  output logic [16*LANES-1:0] history_pixels,
  output logic [1:0]          history_settings_index
);

  localparam int BEATS = 8 / LANES;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int FIFO_DEPTH = 12;

  // Rows are counted by their tags, so the last-beat marker is not needed.
  logic unused_fill_tlast;

  assign unused_fill_tlast = fill_tlast;

  // VECTOR UNIT
  logic            candidate_valid;
  logic [5:0]      candidate_slot;
  logic [3:0]      candidate_row;
  logic            candidate_move;
  logic            fill_accepted;
  logic [2:0]      pending_valid;
  logic [2:0][5:0] pending_slot;
  logic [5:0]      read_slot;
  logic            read_resident;
  logic [2:0]      read_offset;
  logic [2:0]      read_fraction_x;
  logic [2:0]      read_fraction_y;
  logic            read_occluded;
  logic [1:0]      read_settings_index;
  logic            read_last_row;
  logic            free_valid;
  logic [5:0]      free_slot;
  logic            vector_busy;

  sru_vector vector (
    .clk                    (clk),
    .rst                    (rst),
    .mv_valid               (mv_valid),
    .mv_ready               (mv_ready),
    .mv_data                (mv_data),
    .treq_valid             (treq_valid),
    .treq_ready             (treq_ready),
    .treq_data              (treq_data),
    .settings_valid         (settings_valid),
    .settings_index         (settings_index),
    .settings_column        (settings_column),
    .settings_rows          (settings_rows),
    .settings_occ_threshold (settings_occ_threshold),
    .settings_take          (settings_take),
    .candidate_valid        (candidate_valid),
    .candidate_slot         (candidate_slot),
    .candidate_row          (candidate_row),
    .candidate_move         (candidate_move),
    .fill_accepted       (fill_accepted),
    .pending_valid          (pending_valid),
    .pending_slot           (pending_slot),
    .read_slot              (read_slot),
    .read_resident          (read_resident),
    .read_offset            (read_offset),
    .read_fraction_x        (read_fraction_x),
    .read_fraction_y        (read_fraction_y),
    .read_occluded          (read_occluded),
    .read_settings_index    (read_settings_index),
    .read_last_row          (read_last_row),
    .free_valid             (free_valid),
    .free_slot              (free_slot),
    .fill_discard           (fill_discard),
    .fills_owed             (fills_owed),
    .busy                   (vector_busy)
  );

  // READ SEQUENCER
  logic [3:0]           fifo_count;
  logic [1:0]           read_request;
  logic [7:0]           read_word;
  logic                 history_enable;
  logic                 history_enable_next;
  logic                 token_emit;
  logic [BEAT_BITS-1:0] token_beat;
  logic                 token_window;
  logic                 token_top_pair;
  logic [2:0]           token_offset;
  logic [2:0]           token_fraction_x;
  logic [2:0]           token_fraction_y;
  logic                 token_occluded;
  logic [1:0]           token_settings_index;
  logic                 sequencer_busy;

  sru_history_sequencer #(
    .LANES      (LANES),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .fifo_count           (fifo_count),
    .read_slot            (read_slot),
    .read_resident        (read_resident),
    .read_offset          (read_offset),
    .read_fraction_x      (read_fraction_x),
    .read_fraction_y      (read_fraction_y),
    .read_occluded        (read_occluded),
    .read_settings_index  (read_settings_index),
    .read_last_row        (read_last_row),
    .read_request         (read_request),
    .read_word            (read_word),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .history_enable       (history_enable),
    .history_enable_next  (history_enable_next),
    .token_emit           (token_emit),
    .token_beat           (token_beat),
    .token_window         (token_window),
    .token_top_pair       (token_top_pair),
    .token_offset         (token_offset),
    .token_fraction_x     (token_fraction_x),
    .token_fraction_y     (token_fraction_y),
    .token_occluded       (token_occluded),
    .token_settings_index (token_settings_index),
    .busy                 (sequencer_busy)
  );

  // TILE BUFFER
  logic [255:0] pair0_data;
  logic [255:0] pair1_data;

  sru_tile_buffer tile_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready),
    .fill_tdata       (fill_tdata),
    .fill_tid         (fill_tid),
    .fill_tuser       (fill_tuser),
    .candidate_valid  (candidate_valid),
    .candidate_slot   (candidate_slot),
    .candidate_row    (candidate_row),
    .candidate_move   (candidate_move),
    .fill_accepted (fill_accepted),
    .pending_valid    (pending_valid),
    .pending_slot     (pending_slot),
    .read_request     (read_request),
    .read_word        (read_word),
    .pair0_data       (pair0_data),
    .pair1_data       (pair1_data)
  );

  // ALIGNMENT
  logic [8:0][15:0]     window_top;
  logic [8:0][15:0]     window_bottom;
  logic [2:0]           window_fraction_x;
  logic [2:0]           window_fraction_y;
  logic                 window_occluded;
  logic [1:0]           window_settings_index;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_index;
  logic                 align_busy;

  sru_align #(
    .LANES (LANES)
  ) align (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .history_enable        (history_enable),
    .history_enable_next   (history_enable_next),
    .token_emit            (token_emit),
    .token_beat            (token_beat),
    .token_window          (token_window),
    .token_top_pair        (token_top_pair),
    .token_offset          (token_offset),
    .token_fraction_x      (token_fraction_x),
    .token_fraction_y      (token_fraction_y),
    .token_occluded        (token_occluded),
    .token_settings_index  (token_settings_index),
    .pair0_data            (pair0_data),
    .pair1_data            (pair1_data),
    .window_top            (window_top),
    .window_bottom         (window_bottom),
    .window_fraction_x     (window_fraction_x),
    .window_fraction_y     (window_fraction_y),
    .window_occluded       (window_occluded),
    .window_settings_index (window_settings_index),
    .beat_valid            (beat_valid),
    .beat_index            (beat_index),
    .busy                  (align_busy)
  );

  // WARP
  logic                pixel_valid;
  logic [16*LANES-1:0] pixels;
  logic [1:0]          pixel_settings_index;
  logic                warp_busy;

  sru_warp #(
    .LANES (LANES)
  ) warp (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .history_enable        (history_enable),
    .window_top            (window_top),
    .window_bottom         (window_bottom),
    .window_fraction_x     (window_fraction_x),
    .window_fraction_y     (window_fraction_y),
    .window_occluded       (window_occluded),
    .window_settings_index (window_settings_index),
    .beat_valid            (beat_valid),
    .beat_index            (beat_index),
    .pixel_valid           (pixel_valid),
    .pixels                (pixels),
    .pixel_settings_index  (pixel_settings_index),
    .busy                  (warp_busy)
  );

  // RUN-AHEAD FIFO
  sru_history_fifo #(
    .WIDTH (16 * LANES + 2),
    .DEPTH (FIFO_DEPTH)
  ) fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (history_enable & pixel_valid),
    .push_data  ({pixel_settings_index, pixels}),
    .pop        (history_pop),
    .head_valid (history_valid),
    .head_data  ({history_settings_index, history_pixels}),
    .count      (fifo_count)
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (rst) begin
      history_busy <= 1'b0;
    end else begin
      history_busy <= vector_busy | sequencer_busy | align_busy | warp_busy | (fifo_count != 4'd0) | candidate_valid | (pending_valid != '0);
    end
  end

  // RULE CHECKS
  // Synthesis must not see a check's own state, because even a variable that Yosys removes again
  // reorders the netlist that it writes.
`ifndef SYNTHESIS
  // Slot released after its nine rows are written
  // A row is marked when its write reaches the lower bank of its pair, and a slot that turned
  // resident at the last edge must have all nine rows marked. Allocation clears the slot's marks.
  always @(posedge clk) begin : release_check
    static logic            reset_seen = 1'b0;
    static logic [47:0]     resident_before = '1;
    static logic [8:0]      rows_written [48];
    static logic [1:0]      bank_writes;
    static logic [1:0][7:0] bank_addresses;
    static int              written_slot;
    static int              written_row;

    for (int s = 0; s < 48; s++) begin
      if (reset_seen & !rst & vector.slot_resident[s] & !resident_before[s]) begin
        slot_released_after_rows_written: assert (&rows_written[s])
          else $error("slot %0d released with rows %b written", s, rows_written[s]);
      end
    end
    resident_before = vector.slot_resident;
    reset_seen      = reset_seen | rst;

    if (vector.allocate) begin
      rows_written[vector.slot] = '0;
    end

    bank_writes[0]    = tile_buffer.bank[0].sram.enable & tile_buffer.bank[0].sram.write_enable;
    bank_writes[1]    = tile_buffer.bank[2].sram.enable & tile_buffer.bank[2].sram.write_enable;
    bank_addresses[0] = tile_buffer.bank[0].sram.address;
    bank_addresses[1] = tile_buffer.bank[2].sram.address;
    for (int p = 0; p < 2; p++) begin
      written_slot = bank_addresses[p] / 5;
      written_row  = 2 * (bank_addresses[p] % 5) + (p + written_slot) % 2;
      if (bank_writes[p] & (written_slot < 48) & (written_row < 9)) begin
        rows_written[written_slot][written_row] = 1'b1;
      end
    end
  end
`endif

endmodule
