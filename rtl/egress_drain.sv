module egress_drain
  import exb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [THR_BITS-1:0] cfg_thr,
  input  logic [6:0] stage_wr_count,
  output logic stage_rd_en,
  output logic [5:0] stage_rd_addr,
  input  logic [BEAT_BITS-1:0] stage_rd_data,
  input  logic [4:0] stage_rd_flags,
  output logic stage_credit,
  output logic [BEAT_BITS-1:0] tx_tdata,
  output logic [KEEP_BITS-1:0] tx_tkeep,
  output logic tx_tlast,
  output logic [0:0] tx_tuser,
  output logic tx_tvalid,
  input  logic tx_tready
);

  localparam int BUFFER_DEPTH = 8;

  // pipeline handshake
  logic pack_accept;
  logic split;
  logic decode_load;
  logic entry_load;
  logic read_hold;

  // read issue
  logic [6:0] read_seq;
  logic macro_valid;
  logic [6:0] macro_seq;
  logic staged;

  // a held entry is read again, because the macro output does not keep its value
  assign staged = read_seq != stage_wr_count;
  assign read_hold = macro_valid && !entry_load;
  assign stage_rd_en = read_hold || staged;
  assign stage_rd_addr = read_hold ? macro_seq[5:0] : read_seq[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seq <= '0;
      macro_valid <= 1'b0;
    end else if (!read_hold) begin
      read_seq <= read_seq + {6'd0, staged};
      macro_valid <= staged;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_hold) begin
      macro_seq <= read_seq;
    end
  end

  // entry register
  logic entry_valid;
  logic [BEAT_BITS-1:0] entry_data;
  logic [BEAT_WORDS-1:0] entry_uncorr;
  logic entry_first;
  logic [6:0] entry_seq;
  logic entry_clock;

  assign entry_load = !entry_valid || decode_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (entry_load) begin
      entry_valid <= macro_valid;
    end
  end

  // wide pipeline registers load through clock gates
  clock_gate u_entry_gate (
    .clk(clk),
    .en(entry_load && macro_valid),
    .test_en(scan_en),
    .gclk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_data <= stage_rd_data;
    entry_uncorr <= stage_rd_flags[4:1];
    entry_first <= stage_rd_flags[0];
    entry_seq <= macro_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_credit <= 1'b0;
    end else begin
      stage_credit <= entry_load && macro_valid && (macro_seq[3:0] == 4'd15);
    end
  end

  // header decode of every lane
  logic [BEAT_WORDS-1:0] lane_inside;
  logic [BEAT_WORDS-1:0] lane_second;
  logic [1:0] lane_count [BEAT_WORDS];
  logic [6:0] lane_next [BEAT_WORDS];
  logic [5:0] lane_last [BEAT_WORDS];
  logic [2:0] lane_bytes [BEAT_WORDS];

  for (genvar lane = 0; lane < BEAT_WORDS; lane++) begin : g_lane
    logic eop;
    logic [5:0] index;
    logic [8:0] seg_bytes;
    logic [6:0] words;
    logic [7:0] payload_end;
    logic clamp;

    assign eop = entry_data[WORD_BITS*lane + 2];
    assign index = {entry_seq[3:0], 2'(lane)};
    assign seg_bytes = entry_data[WORD_BITS*lane + 4 +: 9];
    assign words = {1'b0, seg_bytes[8:3]} + {6'd0, eop && (seg_bytes[2:0] != 3'd0)};
    assign payload_end = {2'd0, index} + {1'b0, words} + 8'd1;
    assign clamp = (seg_bytes == 9'd0) || (payload_end > 8'd64);

    assign lane_inside[lane] = clamp ? (entry_seq[3:0] == 4'd15) : (words <= 7'(3 - lane));
    assign lane_second[lane] = eop && !clamp && (payload_end[7:2] == {2'd0, entry_seq[3:0]});
    assign lane_count[lane] = (lane_inside[lane] && !clamp) ? words[1:0] : 2'(3 - lane);
    assign lane_next[lane] = (eop && !clamp) ? payload_end[6:0] : 7'd64;
    assign lane_last[lane] = clamp ? 6'd63 : payload_end[5:0] - 6'd1;
    assign lane_bytes[lane] = clamp ? 3'd0 : seg_bytes[2:0];
  end

  // decode register
  logic decode_valid;
  logic [BEAT_BITS-1:0] decode_data;
  logic [6:0] decode_seq;
  logic [BEAT_WORDS-1:0] decode_uncorr;
  logic decode_first;
  logic [BEAT_WORDS-1:0] decode_inside;
  logic [BEAT_WORDS-1:0] decode_second;
  logic [4:0] decode_count;
  logic [6:0] decode_next [BEAT_WORDS];
  logic [5:0] decode_last [BEAT_WORDS];
  logic [2:0] decode_bytes [BEAT_WORDS];
  logic decode_clock;

  assign decode_load = !decode_valid || (pack_accept && !split);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= entry_valid;
    end
  end

  clock_gate u_decode_gate (
    .clk(clk),
    .en(decode_load && entry_valid),
    .test_en(scan_en),
    .gclk(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_data <= entry_data;
    decode_seq <= entry_seq;
    decode_uncorr <= entry_uncorr;
    decode_first <= entry_first;
    decode_inside <= lane_inside;
    decode_second <= lane_second;
    decode_count <= {lane_count[2][0], lane_count[1], lane_count[0]};
    decode_next <= lane_next;
    decode_last <= lane_last;
    decode_bytes <= lane_bytes;
  end

  // parse state
  logic parse_second;
  logic [6:0] next_header;
  logic segment_more;
  logic [5:0] segment_last;
  logic segment_eop;
  logic [2:0] segment_bytes;
  logic packet_open;
  logic discard;

  logic [3:0] position;
  logic cell_start;
  logic [6:0] header_index;
  logic [1:0] header_lane;
  logic [3:0] header_flags;
  logic [13:0] header_length;
  logic has_header;
  logic more;
  logic tail_final;
  logic [2:0] tail_count;
  logic tail_end;
  logic open_at_header;
  logic header_uncorr;
  logic header_present;
  logic header_sop;
  logic header_eop;
  logic header_err;
  logic header_inside;
  logic header_second;
  logic [1:0] header_count;
  logic bad_header;
  logic start_packet;
  logic continue_packet;
  logic orphan;
  logic abort;
  logic segment;
  logic [BEAT_WORDS-1:0] tail_mask;
  logic [BEAT_WORDS-1:0] head_mask;
  logic parse_step;

  // word 0 of every cell is a header
  assign position = decode_seq[3:0];
  assign cell_start = decode_first && !parse_second;
  assign header_index = cell_start ? 7'd0 : next_header;
  assign header_lane = header_index[1:0];
  assign header_flags = decode_data[WORD_BITS*header_lane +: 4];
  assign header_length = decode_data[WORD_BITS*header_lane + 16 +: 14];
  assign has_header = header_index[6:2] == {1'b0, position};
  assign more = segment_more && !cell_start;

  // payload of the segment from an earlier entry
  assign tail_final = more && (segment_last[5:2] == position);
  assign tail_count = !more ? 3'd0 : tail_final ? {1'b0, segment_last[1:0]} + 3'd1 : 3'd4;
  assign tail_end = tail_final && segment_eop;
  assign open_at_header = packet_open && !tail_end;

  // header of this pass
  assign header_uncorr = decode_uncorr[header_lane];
  assign header_present = header_flags[0];
  assign header_sop = header_flags[1];
  assign header_eop = header_flags[2];
  assign header_err = header_flags[3];
  assign header_inside = decode_inside[header_lane];
  assign header_second = decode_second[header_lane];
  // lane 2 has one word after it at most and lane 3 none
  always_comb begin
    case (header_lane)
      2'd0: header_count = decode_count[1:0];
      2'd1: header_count = decode_count[3:2];
      2'd2: header_count = {1'b0, decode_count[4]};
      default: header_count = 2'd0;
    endcase
  end

  assign bad_header = has_header && header_uncorr;
  assign start_packet = has_header && !header_uncorr && header_present && header_sop && (!discard || header_index == 7'd0);
  assign continue_packet = has_header && !header_uncorr && !discard && header_present && !header_sop && open_at_header;
  assign orphan = has_header && !header_uncorr && !discard && header_present && !header_sop && !open_at_header;
  assign abort = (bad_header || start_packet) && open_at_header;
  assign segment = start_packet || continue_packet;
  assign split = decode_valid && segment && header_second;
  assign parse_step = decode_valid && pack_accept;

  for (genvar lane = 0; lane < BEAT_WORDS; lane++) begin : g_mask
    assign tail_mask[lane] = 3'(lane) < tail_count;
    if (lane == 0) begin : g_first
      assign head_mask[lane] = 1'b0;
    end else begin : g_later
      assign head_mask[lane] = (2'(lane) > header_lane) && (3'(lane) <= {1'b0, header_lane} + {1'b0, header_count});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_second <= 1'b0;
      next_header <= 7'd64;
      segment_more <= 1'b0;
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else if (parse_step) begin
      parse_second <= split;
      next_header <= segment ? decode_next[header_lane] : has_header ? 7'd64 : header_index;
      segment_more <= segment ? !header_inside : !has_header && more && !tail_final;
      packet_open <= segment ? !(header_eop && header_inside) : !bad_header && open_at_header;
      discard <= (discard && !start_packet) || bad_header || orphan;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_step && segment) begin
      segment_last <= decode_last[header_lane];
      segment_eop <= header_eop;
      segment_bytes <= decode_bytes[header_lane];
    end
  end

  // pack register
  logic pack_valid;
  logic [BEAT_BITS-1:0] pack_data;
  logic [2:0] pack_tail_count;
  logic pack_tail_end;
  logic pack_tail_abort;
  logic [2:0] pack_tail_bytes;
  logic pack_tail_user;
  logic pack_head;
  logic pack_head_new;
  logic [1:0] pack_head_start;
  logic [1:0] pack_head_count;
  logic pack_head_end;
  logic [2:0] pack_head_bytes;
  logic pack_head_user;
  logic [13:0] pack_length;
  logic [5:0] pack_index;
  logic [2:0] pack_cell;
  logic pack_clock;

  logic tail_active;
  logic active;
  logic [1:0] run_start;
  logic [2:0] run_count;
  logic run_end;
  logic run_new;
  logic [2:0] run_bytes;
  logic run_user;
  logic [1:0] carry_count;
  logic [WORD_BITS-1:0] carry_word [3];
  logic packet_user;
  logic first_pending;
  logic [2:0] total;
  logic last_beat;
  logic full_beat;
  logic emit;
  logic again;
  logic follow;
  logic space;
  logic progress;
  logic item_done;
  logic user_now;
  logic first_now;
  logic [3:0] fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else if (pack_accept) begin
      pack_valid <= decode_valid;
    end
  end

  clock_gate u_pack_gate (
    .clk(clk),
    .en(pack_accept && decode_valid),
    .test_en(scan_en),
    .gclk(pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pack_data <= decode_data;
    pack_tail_bytes <= abort ? 3'd0 : segment_bytes;
    pack_tail_user <= |(decode_uncorr & tail_mask);
    pack_head_start <= header_lane + 2'd1;
    pack_head_end <= header_eop && header_inside;
    pack_head_bytes <= decode_bytes[header_lane];
    pack_head_user <= header_err || |(decode_uncorr & head_mask);
    pack_length <= header_length;
    pack_index <= header_index[5:0];
    pack_cell <= decode_seq[6:4];
  end

  // the run counts are also worked down in place while an item takes more than one cycle
  always_ff @(posedge clk) begin
    if (pack_accept) begin
      pack_tail_count <= tail_count;
      pack_tail_end <= tail_end || abort;
      pack_tail_abort <= abort;
      pack_head <= segment;
      pack_head_new <= start_packet;
      pack_head_count <= header_count;
    end else if (progress) begin
      if (tail_active) begin
        pack_tail_count <= 3'd0;
        pack_tail_end <= again;
        pack_tail_abort <= pack_tail_abort && again;
      end else begin
        pack_head_count <= 2'd0;
        pack_head_new <= 1'b0;
      end
    end
  end

  // packer
  assign tail_active = (pack_tail_count != 3'd0) || pack_tail_end;
  assign active = pack_valid && (tail_active || pack_head);
  assign run_start = tail_active ? 2'd0 : pack_head_start;
  assign run_count = tail_active ? pack_tail_count : {1'b0, pack_head_count};
  assign run_end = tail_active ? pack_tail_end : pack_head_end;
  assign run_new = !tail_active && pack_head_new;
  assign run_bytes = tail_active ? pack_tail_bytes : pack_head_bytes;
  assign run_user = tail_active ? (pack_tail_user || pack_tail_abort) : pack_head_user;

  assign total = {1'b0, carry_count} + run_count;
  assign last_beat = run_end && (total <= 3'd4);
  assign full_beat = (total >= 3'd4) && !last_beat;
  assign again = run_end && (total > 3'd4);
  assign emit = active && (last_beat || full_beat);
  assign follow = tail_active && last_beat && pack_head && !pack_head_end;
  assign space = !fill[3];
  assign progress = active && (!emit || space);
  assign item_done = !active || (progress && !again && !(tail_active && pack_head && !follow));
  assign pack_accept = !pack_valid || item_done;
  assign user_now = (!run_new && packet_user) || run_user;
  assign first_now = run_new || first_pending;

  // realigner
  logic [BEAT_BITS-1:0] beat_data;
  logic [KEEP_BITS-1:0] beat_keep;
  logic [WORD_BITS-1:0] carry_next [3];
  logic carry_clock;

  for (genvar lane = 0; lane < BEAT_WORDS; lane++) begin : g_pack
    logic [1:0] source;
    logic [WORD_BITS-1:0] word;
    logic [7:0] keep;

    assign source = run_start + 2'(lane) - carry_count;

    if (lane < 3) begin : g_carry
      logic from_carry;
      logic [1:0] follow_source;

      assign from_carry = 2'(lane) < carry_count;
      assign follow_source = pack_head_start + 2'(lane);
      assign word = from_carry ? carry_word[lane] : pack_data[WORD_BITS*source +: WORD_BITS];
      assign carry_next[lane] = follow ? pack_data[WORD_BITS*follow_source +: WORD_BITS]
                              : (from_carry && !emit) ? carry_word[lane]
                              : pack_data[WORD_BITS*source +: WORD_BITS];
    end else begin : g_direct
      assign word = pack_data[WORD_BITS*source +: WORD_BITS];
    end

    // a short last word keeps its low bytes only
    assign keep = (3'(lane) >= total) ? 8'h00
                : (last_beat && (3'(lane) == total - 3'd1)) ? (8'hff >> (3'd0 - run_bytes))
                : 8'hff;

    assign beat_keep[8*lane +: 8] = keep;

    for (genvar part = 0; part < 8; part++) begin : g_byte
      assign beat_data[WORD_BITS*lane + 8*part +: 8] = word[8*part +: 8] & {8{keep[part]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count <= 2'd0;
      first_pending <= 1'b0;
      packet_user <= 1'b0;
    end else if (progress) begin
      carry_count <= follow ? pack_head_count : last_beat ? 2'd0 : full_beat ? 2'(total - 3'd4) : total[1:0];
      first_pending <= follow ? pack_head_new : !emit && first_now;
      packet_user <= follow ? pack_head_user : user_now;
    end
  end

  clock_gate u_carry_gate (
    .clk(clk),
    .en(progress),
    .test_en(scan_en),
    .gclk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_word <= carry_next;
  end

  // payload buffer
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] last_count;
  logic write;
  logic take;
  logic load;
  logic can_send;
  logic out_clock;
  logic start_ok;
  logic [BUFFER_DEPTH-1:0] buffer_clock;
  logic [BEAT_BITS-1:0] buffer_data [BUFFER_DEPTH];
  logic [KEEP_BITS-1:0] buffer_keep [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic [BUFFER_DEPTH-1:0] buffer_user;
  logic [BUFFER_DEPTH-1:0] buffer_first;
  logic [2:0] head;

  assign write = emit && progress;
  assign head = read_ptr;

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    clock_gate u_gate (
      .clk(clk),
      .en(write && (write_ptr == 3'(slot))),
      .test_en(scan_en),
      .gclk(buffer_clock[slot])
    );

    logic [BEAT_BITS-1:0] slot_data;
    logic [KEEP_BITS-1:0] slot_keep;
    logic slot_last;
    logic slot_user;
    logic slot_first;

    always_ff @(posedge buffer_clock[slot]) begin
      slot_data <= beat_data;
      slot_keep <= beat_keep;
      slot_last <= last_beat;
      slot_user <= last_beat && user_now;
      slot_first <= first_now;
    end

    assign buffer_data[slot] = slot_data;
    assign buffer_keep[slot] = slot_keep;
    assign buffer_last[slot] = slot_last;
    assign buffer_user[slot] = slot_user;
    assign buffer_first[slot] = slot_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      last_count <= '0;
    end else begin
      write_ptr <= write_ptr + {2'd0, write};
      read_ptr <= read_ptr + {2'd0, take};
      fill <= fill + {3'd0, write} - {3'd0, take};
      last_count <= last_count + {3'd0, write && last_beat} - {3'd0, take && buffer_last[head]};
    end
  end

  // start rule of the open packet
  logic start_event;
  logic [13:0] start_length;
  logic [5:0] start_index;
  logic [2:0] start_cell;
  logic [2:0] start_wait;
  logic [5:0] cells;
  logic [11:0] length_words;
  logic [9:0] length_beats;
  logic [7:0] limit;
  logic [3:0] cells_quarter;
  logic [3:0] beat_cap;
  logic [7:0] need_words;
  logic [3:0] need_beats;
  logic [8:0] reach;
  logic [8:0] reach_sum;
  logic [1:0] skips;
  logic [6:0] reach_entry;
  logic [6:0] target;
  logic staged_ok;

  assign start_event = progress && (run_new || follow);

  always_ff @(posedge clk) begin
    if (start_event) begin
      start_length <= pack_length;
      start_index <= pack_index;
      start_cell <= pack_cell;
    end
  end

  // the descriptor is ready once every stage below holds the new packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= 3'd0;
    end else if (start_event) begin
      start_wait <= 3'd5;
    end else if (start_wait != 3'd0) begin
      start_wait <= start_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    cells <= {1'b0, start_length[13:9]} + 6'd3;
    length_words <= {1'b0, start_length[13:3]} + {11'd0, start_length[2:0] != 3'd0};
    length_beats <= {1'b0, start_length[13:5]} + {9'd0, start_length[4:0] != 5'd0};
  end

  assign limit = {1'b0, cfg_thr[9:3]} + {2'd0, cells};
  // C / 4 taken as an exact quotient, so a fraction asks for one more beat
  assign cells_quarter = 4'((cells + 6'd3) >> 2);
  assign beat_cap = (cells_quarter >= 4'd7) ? 4'd8 : cells_quarter + 4'd1;

  always_ff @(posedge clk) begin
    need_words <= (length_words < {4'd0, limit}) ? length_words[7:0] : limit;
    need_beats <= (length_beats < {6'd0, beat_cap}) ? length_beats[3:0] : beat_cap;
  end

  // cell word of the last needed byte, skipping the header of every later cell
  assign reach_sum = {3'd0, start_index} + {1'b0, need_words};

  always_ff @(posedge clk) begin
    reach <= reach_sum;
    skips <= 2'(reach_sum >= 9'd64) + 2'(reach_sum >= 9'd127) + 2'(reach_sum >= 9'd190);
  end

  assign reach_entry = 7'((reach + {7'd0, skips}) >> 2);

  always_ff @(posedge clk) begin
    target <= {start_cell, 4'd0} + reach_entry + 7'd1;
    // a target up to 32 entries ahead of the write count is not staged yet
    staged_ok <= (stage_wr_count - target) < 7'd96;
  end

  // output registers
  assign start_ok = (last_count != 4'd0) || ((start_wait == 3'd0) && staged_ok && (fill >= need_beats));
  assign can_send = (fill != 4'd0) && (!buffer_first[head] || start_ok);
  assign load = tx_tready || !tx_tvalid;
  assign take = load && can_send;

  // tlast and tuser are known from reset on, so no control output is ever unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      tx_tlast <= 1'b0;
      tx_tuser <= 1'b0;
    end else if (load) begin
      tx_tvalid <= can_send;
      tx_tlast <= can_send & buffer_last[head];
      tx_tuser <= can_send & buffer_user[head];
    end
  end

  // the gate takes the load enable, so tx_tready drives one cell instead of the whole beat
  clock_gate u_out_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    tx_tdata <= buffer_data[head];
    tx_tkeep <= buffer_keep[head];
  end

  // checks, held off until the edge after the partition's reset has been seen: its reset comes through registers
  // that start at random values, and disable iff reads the flag as it is after the edge
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low <= 1'b1;
    end
    reset_seen <= reset_low;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !stage_rd_en || ((7'(stage_wr_count - (read_hold ? macro_seq : read_seq)) - 7'd1) < 7'd64))
    else $error("staging entry read before it was written");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(entry_load && macro_valid) || (stage_rd_flags[0] == (macro_seq[3:0] == 4'd0)))
    else $error("staging ring out of step with the cells");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(progress && run_new) || (carry_count == 2'd0))
    else $error("packet started with words left over");

endmodule
