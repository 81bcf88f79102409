// Calendar FIFO manager of one slice.
// Each descriptor from U4 is placed in the first open FIFO from its round to
// G+15, closing every FIFO it passes, or waits in order in the placement queue.
// A fetch stage reads the earliest non-empty FIFO (left-over rounds first) into
// a three-entry head buffer, taking the descriptor straight from the write
// stage when its word is written on the same edge. The manager also keeps G, Q
// and the advance toggle, and registers the round report every cycle.

module afq_fifo_mgr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        place_valid,
  input  logic [63:0] place_desc,
  input  logic [15:0] place_round,
  input  logic        hold_empty,
  input  logic        rnd_adv,
  input  logic [15:0] rnd_round,
  input  logic [4:0]  rnd_quantum,
  input  logic        head_pop,
  output logic [15:0] round_g,
  output logic [4:0]  quantum,
  output logic [15:0] rnd_mask,
  output logic        rnd_toggle,
  output logic        rnd_blocked,
  output logic        rnd_room,
  output logic        head_valid,
  output logic [63:0] head_desc,
  output logic [7:0]  head_round,
  output logic        head_pend,
  output logic [7:0]  head_prio
);

  localparam int FIFOS = 16;
  localparam int FIFO_DEPTH = 32;
  localparam int QUEUE_ENTRIES = 16;

  // Descriptors that can still reach the queue after the last cycle in which
  // rnd_room is computed high: ten in the chain (two top registers, four
  // enqueue hops, U1 to U4) and four taken at the west port at the next four
  // edges, because two registers follow rnd_room before enq_ready.
  localparam int ROOM_NEEDED = 14;

  // Round state
  logic        advance_toggle;
  logic [7:0]  ring_g;
  logic        ring_toggle;
  logic [15:0] at_or_after_g;

  // FIFO state
  logic [5:0]  fifo_count [FIFOS];
  logic [4:0]  fifo_read_slot [FIFOS];
  logic [4:0]  fifo_write_slot [FIFOS];
  logic [1:0]  fifo_generation [FIFOS];
  logic [15:0] fifo_closed;
  logic [1:0]  fifo_closed_generation [FIFOS];

  logic [3:0]  fifo_distance [FIFOS];
  logic [15:0] fifo_ahead [FIFOS];
  logic [1:0]  ring_generation [FIFOS];
  logic [15:0] fifo_filled;
  logic [15:0] fifo_old;
  logic [15:0] fifo_current;
  logic [15:0] fifo_shut;
  logic [15:0] fifo_open;
  logic [15:0] fifo_single;
  logic [15:0] fifo_almost_full;
  logic [15:0] current_by_offset;

  // Placement
  logic [4:0]  incoming_difference;
  logic [3:0]  incoming_offset;
  logic [3:0]  queued_offset;
  logic        candidate_valid;
  logic [3:0]  candidate_offset;
  logic [63:0] candidate_desc;
  logic [15:0] in_range;
  logic [15:0] eligible;
  logic [15:0] none_ahead;
  logic [15:0] chosen;
  logic        found;
  logic [3:0]  chosen_fifo;
  logic [4:0]  chosen_slot;
  logic        placed;
  logic [15:0] place_fifo;
  logic [15:0] pass_fifo;
  logic [15:0] close_fifo;

  // Placement queue
  logic        queue_push;
  logic        queue_pop;
  logic        queue_front_valid;
  logic [63:0] queue_front_desc;
  logic [3:0]  queue_front_offset;
  logic [4:0]  queue_count;

  // Write stage
  logic        write_valid;
  logic [3:0]  write_fifo;
  logic [6:0]  write_address;
  logic [63:0] write_desc;
  logic [3:0]  write_enable;

  // Read selection
  logic [15:0] first_old;
  logic [15:0] first_current;
  logic [15:0] read_pick;
  logic        read_any;
  logic [4:0]  read_key;
  logic [4:0]  read_slot;
  logic [3:0]  read_fifo;
  logic [7:0]  read_round;
  logic [15:0] forward_hit;
  logic        head_room;
  logic        read_go;
  logic        read_forward;
  logic [6:0]  read_address;
  logic [3:0]  read_enable;
  logic [15:0] read_fifo_hit;
  logic [63:0] memory_data [4];

  // Fetch stage
  logic        fetch_valid;
  logic        fetch_forward;
  logic [1:0]  fetch_macro;
  logic [7:0]  fetch_round;
  logic [63:0] written_desc;
  logic [63:0] fetch_desc;

  // Head buffer
  logic [2:0]  head_entry_valid;
  logic [63:0] head_entry_desc [3];
  logic [7:0]  head_entry_round [3];
  logic [2:0]  shifted_valid;
  logic [2:0]  head_fill;

  // Earliest waiting round
  logic        fifo_min_valid;
  logic [7:0]  fifo_min_round;
  logic        rest_pend;
  logic [7:0]  rest_prio;
  logic        all_pend;
  logic [7:0]  all_prio;

  // Round report
  logic [15:0] mask_next;

  // True when round a is earlier than round b, modulo 256
  function automatic logic earlier(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  // Ring offset from G of a waiting round; a round below G counts as offset 0
  function automatic logic [3:0] ring_offset(input logic [15:0] round, input logic [15:0] g);
    logic [15:0] difference;
    difference = round - g;
    return difference[15] ? 4'd0 : difference[3:0];
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  // G, Q and the advance toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_g <= 16'd0;
      quantum <= 5'd10;
      advance_toggle <= 1'b0;
    end else if (rnd_adv) begin
      round_g <= rnd_round;
      quantum <= rnd_quantum;
      advance_toggle <= !advance_toggle;
    end
  end

  // G as the ring sees it
  // The ring takes G one edge after round_g, so that every value it derives
  // from G is a register and the placement queue can set the front's offset
  // against the next G. The report's toggle follows the same copy. U3 reads
  // round_g, and its descriptors reach the placement one edge later, when the
  // ring already works from the same G.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_g <= 8'd0;
      ring_toggle <= 1'b0;
      at_or_after_g <= 16'hffff;
    end else begin
      ring_g <= round_g[7:0];
      ring_toggle <= advance_toggle;
      for (int p = 0; p < FIFOS; p++) begin
        at_or_after_g[p] <= (4'(p) >= round_g[3:0]);
      end
    end
  end

  // Ring order from G
  // FIFO q is ahead of FIFO p when its ring round is earlier. This depends on
  // G alone, so both searches below start from it and need no rotation.
  always_comb begin
    for (int p = 0; p < FIFOS; p++) begin
      fifo_distance[p] = 4'(p) - ring_g[3:0];
    end
    for (int p = 0; p < FIFOS; p++) begin
      for (int q = 0; q < FIFOS; q++) begin
        fifo_ahead[p][q] = (at_or_after_g[q] == at_or_after_g[p]) ? (q < p) : at_or_after_g[q];
      end
    end
  end

  // FIFO status
  // FIFO p holds rounds p, p+16, p+32 and so on. Bits [5:4] of a round are
  // enough to tell the present ring round of a FIFO from the one before it and
  // from a stale closed flag, because G moves by at most 17 at one advance.
  always_comb begin
    for (int p = 0; p < FIFOS; p++) begin
      ring_generation[p] = ring_g[5:4] + 2'(!at_or_after_g[p]);
      fifo_filled[p] = (fifo_count[p] != 6'd0);
      fifo_old[p] = fifo_filled[p] && (fifo_generation[p] != ring_generation[p]);
      fifo_current[p] = fifo_filled[p] && !fifo_old[p];
      fifo_shut[p] = fifo_closed[p] && (fifo_closed_generation[p] == ring_generation[p]);
      fifo_open[p] = !fifo_shut[p] && (fifo_count[p] != 6'(FIFO_DEPTH)) && !fifo_old[p];
      fifo_single[p] = (fifo_count[p] == 6'd1);
      fifo_almost_full[p] = (fifo_count[p] == 6'(FIFO_DEPTH - 1));
    end
  end

  // Placement
  // A round from U4 lies within 16 of G, so five bits of it give its offset.
  // A descriptor that waits is given its offset against the next G.
  always_comb begin
    incoming_difference = place_round[4:0] - ring_g[4:0];
    incoming_offset = incoming_difference[4] ? 4'd0 : incoming_difference[3:0];
    queued_offset = ring_offset(place_round, round_g);
    candidate_valid = queue_front_valid || place_valid;
    candidate_offset = queue_front_valid ? queue_front_offset : incoming_offset;
    candidate_desc = queue_front_valid ? queue_front_desc : place_desc;

    for (int p = 0; p < FIFOS; p++) begin
      in_range[p] = (fifo_distance[p] >= candidate_offset);
    end
    eligible = fifo_open & in_range;
    found = (eligible != 16'd0);
    placed = candidate_valid && found;
    chosen_slot = 5'd0;
    for (int p = 0; p < FIFOS; p++) begin
      none_ahead[p] = ((eligible & fifo_ahead[p]) == 16'd0);
      chosen[p] = eligible[p] && none_ahead[p];
      chosen_slot = chosen_slot | (chosen[p] ? fifo_write_slot[p] : 5'd0);
    end
    chosen_fifo = encode16(chosen);

    for (int p = 0; p < FIFOS; p++) begin
      place_fifo[p] = candidate_valid && chosen[p];
      pass_fifo[p] = placed && in_range[p] && !eligible[p] && none_ahead[p];
      close_fifo[p] = pass_fifo[p] || (place_fifo[p] && fifo_almost_full[p] && !read_fifo_hit[p]);
    end

    queue_push = place_valid && (queue_front_valid || !placed);
    queue_pop = queue_front_valid && placed;
  end

  afq_fifo_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .round_g      (round_g),
    .push         (queue_push),
    .push_desc    (place_desc),
    .push_round   (place_round),
    .push_offset  (queued_offset),
    .pop          (queue_pop),
    .front_valid  (queue_front_valid),
    .front_desc   (queue_front_desc),
    .front_offset (queue_front_offset),
    .count        (queue_count)
  );

  // Read selection
  // Left-over FIFOs go first, then the present ring from G. The key counts
  // from G-16: a left-over FIFO's key is its ring offset, and a FIFO of the
  // present ring gets its offset plus 16.
  always_comb begin
    read_key = 5'd0;
    read_slot = 5'd0;
    for (int p = 0; p < FIFOS; p++) begin
      first_old[p] = fifo_old[p] && ((fifo_old & fifo_ahead[p]) == 16'd0);
      first_current[p] = fifo_current[p] && ((fifo_current & fifo_ahead[p]) == 16'd0);
      read_pick[p] = (fifo_old != 16'd0) ? first_old[p] : first_current[p];
      read_key = read_key | (read_pick[p] ? {!fifo_old[p], fifo_distance[p]} : 5'd0);
      read_slot = read_slot | (read_pick[p] ? fifo_read_slot[p] : 5'd0);
      forward_hit[p] = write_valid && (write_fifo == 4'(p)) && fifo_single[p];
    end
    read_any = (fifo_filled != 16'd0);
    read_fifo = encode16(read_pick);
    read_round = ring_g + 8'(read_key) - 8'd16;
    head_room = fetch_valid ? !head_entry_valid[1] : !head_entry_valid[2];
    read_go = read_any && head_room;
    read_forward = ((read_pick & forward_hit) != 16'd0);
    read_address = {read_fifo[3:2], read_slot};
    for (int m = 0; m < 4; m++) begin
      read_enable[m] = read_go && !read_forward && (read_fifo[1:0] == 2'(m));
      write_enable[m] = write_valid && (write_fifo[1:0] == 2'(m));
    end
    for (int p = 0; p < FIFOS; p++) begin
      read_fifo_hit[p] = read_go && read_pick[p];
    end
  end

  // FIFO control
  always_ff @(posedge clk) begin
    for (int p = 0; p < FIFOS; p++) begin
      if (!rst_n) begin
        fifo_count[p] <= 6'd0;
        fifo_read_slot[p] <= 5'd0;
        fifo_write_slot[p] <= 5'd0;
        fifo_closed[p] <= 1'b0;
      end else begin
        if (place_fifo[p] && !read_fifo_hit[p]) begin
          fifo_count[p] <= fifo_count[p] + 6'd1;
        end else if (!place_fifo[p] && read_fifo_hit[p]) begin
          fifo_count[p] <= fifo_count[p] - 6'd1;
        end
        if (place_fifo[p]) begin
          fifo_write_slot[p] <= fifo_write_slot[p] + 5'd1;
        end
        if (read_fifo_hit[p]) begin
          fifo_read_slot[p] <= fifo_read_slot[p] + 5'd1;
        end
        fifo_closed[p] <= close_fifo[p] || fifo_shut[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FIFOS; p++) begin
      if (place_fifo[p]) begin
        fifo_generation[p] <= ring_generation[p];
      end
      if (close_fifo[p]) begin
        fifo_closed_generation[p] <= ring_generation[p];
      end
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= placed;
    end
  end

  always_ff @(posedge clk) begin
    write_fifo <= chosen_fifo;
    write_address <= {chosen_fifo[3:2], chosen_slot};
    write_desc <= candidate_desc;
  end

  // FIFO memories
  // FIFO p lies in macro p mod 4, at words (p div 4) x 32 to (p div 4) x 32 + 31.
  afq_sram_1r1w_128x64 u_fifo_mem0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_addr    (read_address),
    .read_data    (memory_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_address),
    .write_data   (write_desc)
  );

  afq_sram_1r1w_128x64 u_fifo_mem1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_addr    (read_address),
    .read_data    (memory_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_address),
    .write_data   (write_desc)
  );

  afq_sram_1r1w_128x64 u_fifo_mem2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[2]),
    .read_addr    (read_address),
    .read_data    (memory_data[2]),
    .write_enable (write_enable[2]),
    .write_addr   (write_address),
    .write_data   (write_desc)
  );

  afq_sram_1r1w_128x64 u_fifo_mem3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[3]),
    .read_addr    (read_address),
    .read_data    (memory_data[3]),
    .write_enable (write_enable[3]),
    .write_addr   (write_address),
    .write_data   (write_desc)
  );

  // Fetch stage
  // A FIFO whose only entry is being written at this edge is read from the
  // write stage instead, because the macro returns X for that word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    fetch_forward <= read_forward;
    fetch_macro <= read_fifo[1:0];
    fetch_round <= read_round;
    written_desc <= write_desc;
  end

  assign fetch_desc = fetch_forward ? written_desc : memory_data[fetch_macro];

  // Head buffer
  always_comb begin
    shifted_valid = head_pop ? {1'b0, head_entry_valid[2:1]} : head_entry_valid;
    head_fill[0] = fetch_valid && !shifted_valid[0];
    head_fill[1] = fetch_valid && !shifted_valid[1] && shifted_valid[0];
    head_fill[2] = fetch_valid && !shifted_valid[2] && shifted_valid[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry_valid <= 3'd0;
    end else begin
      head_entry_valid <= shifted_valid | head_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (head_fill[i]) begin
        head_entry_desc[i] <= fetch_desc;
        head_entry_round[i] <= fetch_round;
      end else if (head_pop) begin
        head_entry_desc[i] <= head_entry_desc[i + 1];
        head_entry_round[i] <= head_entry_round[i + 1];
      end
    end
    if (head_fill[2]) begin
      head_entry_desc[2] <= fetch_desc;
      head_entry_round[2] <= fetch_round;
    end
  end

  assign head_valid = head_entry_valid[0];
  assign head_desc = head_entry_desc[0];
  assign head_round = head_entry_round[0];

  // Earliest waiting round
  // Three stages of registers: the FIFO minimum, then that joined with the
  // fetch stage and head entries 1 and 2, then that joined with the head
  // entry unless it is popped. Nothing leaves those sets within two cycles
  // except through the head register, so head_prio never shows a round that
  // has left the slice. A new placement shows up to two cycles late.
  always_comb begin
    rest_pend = fifo_min_valid;
    rest_prio = fifo_min_round;
    if (fetch_valid && (!rest_pend || earlier(fetch_round, rest_prio))) begin
      rest_prio = fetch_round;
    end
    rest_pend = rest_pend || fetch_valid;
    for (int i = 1; i < 3; i++) begin
      if (head_entry_valid[i] && (!rest_pend || earlier(head_entry_round[i], rest_prio))) begin
        rest_prio = head_entry_round[i];
      end
      rest_pend = rest_pend || head_entry_valid[i];
    end
    all_pend = rest_pend || head_entry_valid[0];
    if (head_entry_valid[0] && (!rest_pend || earlier(head_entry_round[0], rest_prio))) begin
      all_prio = head_entry_round[0];
    end else begin
      all_prio = rest_prio;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_min_valid <= 1'b0;
      head_pend <= 1'b0;
    end else begin
      fifo_min_valid <= read_any;
      head_pend <= head_pop ? rest_pend : all_pend;
    end
    fifo_min_round <= read_round;
    head_prio <= head_pop ? rest_prio : all_prio;
  end

  // Round report
  // Descriptors already in the fetch stage or the head buffer still count for
  // their round, so G does not pass a round that has not left the slice.
  always_comb begin
    logic [7:0] distance;
    distance = 8'd0;
    for (int k = 0; k < FIFOS; k++) begin
      current_by_offset[k] = fifo_current[4'(ring_g[3:0] + 4'(k))];
    end
    mask_next = current_by_offset;
    mask_next[0] = mask_next[0] || (fifo_old != 16'd0);
    if (fetch_valid) begin
      distance = fetch_round - ring_g;
      mask_next[distance[7] ? 4'd0 : distance[3:0]] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      if (head_entry_valid[i]) begin
        distance = head_entry_round[i] - ring_g;
        mask_next[distance[7] ? 4'd0 : distance[3:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rnd_mask <= 16'd0;
      rnd_toggle <= 1'b0;
      rnd_blocked <= 1'b0;
      rnd_room <= 1'b0;
    end else begin
      rnd_mask <= mask_next;
      rnd_toggle <= ring_toggle;
      rnd_blocked <= queue_front_valid && !found;
      rnd_room <= hold_empty && (queue_count <= 5'(QUEUE_ENTRIES - ROOM_NEEDED));
    end
  end

  // Check arming
  // The checks below hold only once a reset has acted. A simulation that
  // starts from random state can look reset to a one-bit flag, so the checks
  // arm on a 16-bit code that only reset writes. Nothing else reads it.
  logic [15:0] check_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_code <= 16'ha5c3;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    logic [7:0]  incoming_distance;
    logic [7:0]  head_distance;
    if (rst_n && check_code == 16'ha5c3) begin
      incoming_distance = place_round[7:0] - ring_g;
      if (place_valid) begin
        assert (incoming_distance[7:4] == 4'h0 || incoming_distance[7:4] == 4'hf)
          else $error("afq_fifo_mgr: place_round %0d is more than 16 rounds from G", place_round);
      end
      for (int p = 0; p < FIFOS; p++) begin
        assert (!(place_fifo[p] && fifo_count[p] == 6'(FIFO_DEPTH)))
          else $error("afq_fifo_mgr: placement into full FIFO %0d", p);
        assert (!(fifo_filled[p] && 2'(ring_generation[p] - fifo_generation[p]) > 2'd1))
          else $error("afq_fifo_mgr: G passed the round held by non-empty FIFO %0d", p);
      end
      for (int m = 0; m < 4; m++) begin
        assert (!(read_enable[m] && write_enable[m] && read_address == write_address))
          else $error("afq_fifo_mgr: read of the word written on the same edge in macro %0d", m);
      end
      assert (!(head_pop && !head_entry_valid[0]))
        else $error("afq_fifo_mgr: head_pop without a head descriptor");
      assert (!(fetch_valid && !head_pop && head_entry_valid[2]))
        else $error("afq_fifo_mgr: head buffer overflow");
      for (int i = 0; i < 3; i++) begin
        head_distance = head_entry_round[i] - ring_g;
        assert (!(head_entry_valid[i] && (head_distance[7:4] != 4'h0) && (head_distance[7:4] != 4'hf)))
          else $error("afq_fifo_mgr: head entry %0d round is more than 16 rounds from G", i);
      end
    end
  end

endmodule
