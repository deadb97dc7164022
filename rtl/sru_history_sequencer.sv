// History read order, history enable and the read tokens ahead of the capture.
module sru_history_sequencer #(
  parameter  int LANES = 4,
  parameter  int FIFO_DEPTH = 12,
  localparam int BEATS = 8 / LANES,
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [3:0]           fifo_count,

  output logic [5:0]           read_slot,
  input  logic                 read_resident,
  input  logic [2:0]           read_offset,
  input  logic [2:0]           read_fraction_x,
  input  logic [2:0]           read_fraction_y,
  input  logic                 read_occluded,
  input  logic [1:0]           read_settings_index,
  input  logic                 read_last_row,

  output logic [1:0]           read_request,
  output logic [7:0]           read_word,

  output logic                 free_valid,
  output logic [5:0]           free_slot,

  output logic                 history_enable,
  output logic                 history_enable_next,

  output logic                 token_emit,
  output logic [BEAT_BITS-1:0] token_beat,
  output logic                 token_window,
  output logic                 token_top_pair,
  output logic [2:0]           token_offset,
  output logic [2:0]           token_fraction_x,
  output logic [2:0]           token_fraction_y,
  output logic                 token_occluded,
  output logic [1:0]           token_settings_index,

  output logic                 busy
);

  // HISTORY ENABLE
  // The enable reaches the capture three cycles after the sequencer, as the read does. A cycle
  // is started only if the FIFO can take a beat from it and from every cycle already started.
  logic       sequence_enable;
  logic       enable_stage1;
  logic       enable_stage2;
  logic [4:0] committed;

  assign committed = {1'b0, fifo_count} + {4'd0, sequence_enable} + {4'd0, enable_stage1} + {4'd0, enable_stage2} + {4'd0, history_enable};

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_enable <= 1'b0;
      enable_stage1   <= 1'b0;
      enable_stage2   <= 1'b0;
      history_enable  <= 1'b0;
    end else begin
      sequence_enable <= committed < 5'(FIFO_DEPTH);
      enable_stage1   <= sequence_enable;
      enable_stage2   <= enable_stage1;
      history_enable  <= enable_stage2;
    end
  end

  assign history_enable_next = enable_stage2;

  // READ ORDER
  // Each line of a block row is read block by block, first the tile row that lies in pair 0 and
  // then the one in pair 1. The token after the pair 1 read carries the block's last beat, so that
  // beat leaves even when the next block is not resident.
  logic                 sequence_clk;
  logic [1:0]           slot_row;
  logic [3:0]           block_column;
  logic [2:0]           line;
  logic                 phase;
  logic [BEAT_BITS-1:0] beats_pending;
  logic                 top_pair;
  logic                 draining;
  logic                 read_pair0;
  logic                 read_pair1;
  logic [2:0]           row_pair;
  logic [7:0]           word;

  assign read_slot  = {slot_row, block_column};
  assign top_pair   = line[0] ^ block_column[0];
  assign read_pair0 = ~draining & ~phase & read_resident;
  assign read_pair1 = ~draining & phase;
  assign row_pair   = {1'b0, line[2:1]} + ((top_pair == phase) ? 3'd0 : {2'd0, line[0]});
  assign word       = {read_slot, 2'b00} + {2'b00, read_slot} + {5'd0, row_pair};

  // With two beats a block there is nothing to drain between blocks.
  if (BEATS > 2) begin : drain
    assign draining = beats_pending > BEAT_BITS'(1);
  end else begin : no_drain
    assign draining = 1'b0;
  end

  sru_clock_gate sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      slot_row      <= '0;
      block_column  <= '0;
      line          <= '0;
      phase         <= 1'b0;
      beats_pending <= '0;
    end else if (draining) begin
      beats_pending <= beats_pending - BEAT_BITS'(1);
    end else if (~phase) begin
      beats_pending <= '0;
      phase         <= read_resident;
    end else begin
      beats_pending <= BEAT_BITS'(BEATS - 1);
      phase         <= 1'b0;
      block_column  <= block_column + 4'd1;
      if (block_column == 4'd15) begin
        line <= line + 3'd1;
        if (line == 3'd7) begin
          slot_row <= (read_last_row | (slot_row == 2'd2)) ? 2'd0 : slot_row + 2'd1;
        end
      end
    end
  end

  // TOKEN AT THE READ
  logic                 emit0;
  logic                 window0;
  logic                 free0;
  logic [BEAT_BITS-1:0] beat0;
  logic [5:0]           slot0;
  logic [12:0]          side0;

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      emit0   <= 1'b0;
      window0 <= 1'b0;
      free0   <= 1'b0;
    end else begin
      emit0   <= draining | phase | (beats_pending == BEAT_BITS'(1));
      window0 <= ~draining & phase;
      free0   <= ~draining & phase & (line == 3'd7);
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (draining) begin
      beat0 <= BEAT_BITS'(BEATS) - beats_pending;
    end else if (phase) begin
      beat0 <= '0;
    end else begin
      beat0 <= BEAT_BITS'(BEATS - 1);
    end
    slot0     <= read_slot;
    read_word <= word;
    side0     <= {top_pair, read_offset, read_fraction_x, read_fraction_y, read_occluded, read_settings_index};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= '0;
    end else begin
      read_request <= {sequence_enable & read_pair1, sequence_enable & read_pair0};
    end
  end

  // TOKEN DELAY TO THE CAPTURE
  logic                 emit1;
  logic                 window1;
  logic                 free1;
  logic [BEAT_BITS-1:0] beat1;
  logic [5:0]           slot1;
  logic [12:0]          side1;
  logic                 emit2;
  logic                 window2;
  logic                 free2;
  logic [BEAT_BITS-1:0] beat2;
  logic [5:0]           slot2;
  logic [12:0]          side2;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit1   <= 1'b0;
      window1 <= 1'b0;
      free1   <= 1'b0;
      emit2   <= 1'b0;
      window2 <= 1'b0;
      free2   <= 1'b0;
    end else begin
      emit1   <= enable_stage1 & emit0;
      window1 <= enable_stage1 & window0;
      free1   <= enable_stage1 & free0;
      emit2   <= emit1;
      window2 <= window1;
      free2   <= free1;
    end
  end

  always_ff @(posedge clk) begin
    beat1 <= beat0;
    slot1 <= slot0;
    side1 <= side0;
    beat2 <= beat1;
    slot2 <= slot1;
    side2 <= side1;
  end

  assign free_valid = free2;
  assign free_slot  = slot2;

  assign token_emit   = emit2;
  assign token_beat   = beat2;
  assign token_window = window2;
  assign {token_top_pair, token_offset, token_fraction_x, token_fraction_y, token_occluded, token_settings_index} = side2;

  assign busy = phase | (beats_pending != '0) | (enable_stage1 & emit0) | emit1 | emit2;

  // RULE CHECKS
  // Synthesis must not see a check's own state, because even a variable that Yosys removes again
  // reorders the netlist that it writes.
`ifndef SYNTHESIS
  // Enable chain clear one edge into a reset
  always @(posedge clk) begin : enable_chain_check
    static logic reset_edge = 1'b0;

    if (reset_edge) begin
      enable_chain_clear_in_reset: assert ({sequence_enable, enable_stage1, enable_stage2, history_enable} == 4'b0000)
        else $error("history enable chain not clear one edge into a reset");
    end
    reset_edge = rst;
  end
`endif

endmodule
