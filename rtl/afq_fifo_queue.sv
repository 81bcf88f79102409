// In-order placement queue of the calendar FIFO manager.
// Sixteen entries: a front register that the placement retries every cycle,
// and fifteen more in a circular array. The front's ring offset is set every
// cycle against round_g, which is the G that the ring works from in the next
// cycle, so the placement starts from a register that is never stale.

module afq_fifo_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] round_g,
  input  logic        push,
  input  logic [63:0] push_desc,
  input  logic [15:0] push_round,
  input  logic [3:0]  push_offset,
  input  logic        pop,
  output logic        front_valid,
  output logic [63:0] front_desc,
  output logic [3:0]  front_offset,
  output logic [4:0]  count
);

  localparam int ARRAY_ENTRIES = 15;

  logic [63:0] array_desc [ARRAY_ENTRIES];
  logic [15:0] array_round [ARRAY_ENTRIES];
  logic [3:0]  array_read_index;
  logic [3:0]  array_write_index;
  logic [3:0]  array_count;
  logic [15:0] front_round;

  logic [63:0] array_front_desc;
  logic [15:0] array_front_round;
  logic        array_empty;
  logic        load_from_array;
  logic        load_from_push;
  logic        array_push;
  logic        array_pop;
  logic [3:0]  hold_offset;
  logic [3:0]  array_offset;

  // Ring offset from G of a waiting round; a round below G counts as offset 0
  function automatic logic [3:0] ring_offset(input logic [15:0] round, input logic [15:0] g);
    logic [15:0] difference;
    difference = round - g;
    return difference[15] ? 4'd0 : difference[3:0];
  endfunction

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == 4'(ARRAY_ENTRIES - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  assign count = 5'(front_valid) + 5'(array_count);
  assign array_empty = (array_count == 4'd0);

  // Where the front comes from
  always_comb begin
    load_from_array = 1'b0;
    load_from_push = 1'b0;
    array_push = 1'b0;
    if (!front_valid) begin
      load_from_push = push;
    end else if (pop && array_empty) begin
      load_from_push = push;
    end else begin
      load_from_array = pop;
      array_push = push;
    end
    array_pop = load_from_array;
  end

  // Oldest array entry
  // The read index never reaches 15, and the explicit select keeps that
  // unused value defined for equivalence checking.
  always_comb begin
    array_front_desc = 64'd0;
    array_front_round = 16'd0;
    for (int i = 0; i < ARRAY_ENTRIES; i++) begin
      if (array_read_index == 4'(i)) begin
        array_front_desc = array_desc[i];
        array_front_round = array_round[i];
      end
    end
  end

  // Offsets of the candidates for the front
  assign hold_offset = ring_offset(front_round, round_g);
  assign array_offset = ring_offset(array_front_round, round_g);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      array_read_index <= 4'd0;
      array_write_index <= 4'd0;
      array_count <= 4'd0;
    end else begin
      front_valid <= load_from_push || load_from_array || (front_valid && !pop);
      if (array_push) begin
        array_write_index <= next_index(array_write_index);
      end
      if (array_pop) begin
        array_read_index <= next_index(array_read_index);
      end
      array_count <= array_count + 4'(array_push) - 4'(array_pop);
    end
  end

  // Front register
  always_ff @(posedge clk) begin
    if (load_from_push) begin
      front_desc <= push_desc;
      front_round <= push_round;
      front_offset <= push_offset;
    end else if (load_from_array) begin
      front_desc <= array_front_desc;
      front_round <= array_front_round;
      front_offset <= array_offset;
    end else begin
      front_offset <= hold_offset;
    end
  end

  // Array
  always_ff @(posedge clk) begin
    if (array_push) begin
      array_desc[array_write_index] <= push_desc;
      array_round[array_write_index] <= push_round;
    end
  end

  // Overflow check
  // The room report keeps the queue from overflowing, so a push into a full
  // queue means the room threshold is too low for the chain ahead of it.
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

  always_ff @(posedge clk) begin
    if (rst_n && check_code == 16'ha5c3) begin
      assert (!(push && !pop && count == 5'd16))
        else $error("afq_fifo_queue: push into a full placement queue");
      assert (!(pop && !front_valid))
        else $error("afq_fifo_queue: pop of an empty queue");
    end
  end

endmodule
