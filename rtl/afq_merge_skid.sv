// Receiver skid buffer of a merge push hop.
// Every push must be taken. A push arrives three edges after the ready that
// allowed it, so ready stays high while the entries held, plus the pushes
// that the last two ready cycles can still bring, leave room for one more.
// A drained buffer raises ready with three entries held, so the chain keeps
// issuing one descriptor a cycle after a stall. An empty buffer presents the
// incoming descriptor at once and adds no cycle, and the earliest stored round
// (modulo 256) is kept in a register.

module afq_merge_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_desc,
  input  logic [7:0]  in_round,
  input  logic        out_pop,
  output logic        ready,
  output logic        out_valid,
  output logic [63:0] out_desc,
  output logic [7:0]  out_round,
  output logic        any_valid,
  output logic [7:0]  min_round
);

  localparam int ENTRIES = 4;

  logic [63:0] entry_desc [ENTRIES];
  logic [7:0]  entry_round [ENTRIES];
  logic [3:0]  entry_valid;
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic [2:0]  count;
  logic        ready_last;
  logic [7:0]  stored_min;

  logic        stored_any;
  logic        push;
  logic        pop;
  logic [2:0]  count_next;
  logic [2:0]  load;
  logic        ready_next;
  logic [3:0]  entry_valid_next;
  logic [3:0]  behind_valid;
  logic [7:0]  pair_min [2];
  logic [1:0]  pair_any;
  logic        behind_any;
  logic [7:0]  behind_min;
  logic [7:0]  popped_min;
  logic [7:0]  kept_min;
  logic [7:0]  stored_min_next;

  // True when round a is earlier than round b, modulo 256
  function automatic logic earlier(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  // Front entry, bypassed when empty
  assign stored_any = (count != 3'd0);
  assign out_valid = stored_any || in_valid;
  assign out_desc = stored_any ? entry_desc[read_index] : in_desc;
  assign out_round = stored_any ? entry_round[read_index] : in_round;
  assign any_valid = out_valid;
  assign min_round = (!stored_any || (in_valid && earlier(in_round, stored_min))) ? in_round : stored_min;

  // Occupancy
  // A descriptor that arrives at an empty buffer and is popped at once is
  // written to the array but never counted.
  assign push = in_valid && !(out_pop && !stored_any);
  assign pop = out_pop && stored_any;
  assign count_next = count + 3'(push) - 3'(pop);

  // Ready with the pushes still in flight
  // The sum is formed ahead of the late pop, which only picks the bound.
  assign load = count + 3'(in_valid) + 3'(ready) + 3'(ready_last);
  assign ready_next = out_pop ? (load <= 3'(ENTRIES)) : (load < 3'(ENTRIES));

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_index] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_index] = 1'b1;
    end
  end

  // Earliest stored round after this cycle
  // Both outcomes are formed ahead of the late pop, which only picks one.
  // When nothing stays stored the value is not used.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      behind_valid[i] = entry_valid[i] && (2'(i) != read_index);
    end
    for (int i = 0; i < 2; i++) begin
      if (!behind_valid[2 * i] || (behind_valid[2 * i + 1] && earlier(entry_round[2 * i + 1], entry_round[2 * i]))) begin
        pair_min[i] = entry_round[2 * i + 1];
      end else begin
        pair_min[i] = entry_round[2 * i];
      end
      pair_any[i] = behind_valid[2 * i] || behind_valid[2 * i + 1];
    end
    behind_any = pair_any[0] || pair_any[1];
    if (!pair_any[0] || (pair_any[1] && earlier(pair_min[1], pair_min[0]))) begin
      behind_min = pair_min[1];
    end else begin
      behind_min = pair_min[0];
    end
    if (in_valid && (!behind_any || earlier(in_round, behind_min))) begin
      popped_min = in_round;
    end else begin
      popped_min = behind_min;
    end
    if (in_valid && (!stored_any || earlier(in_round, stored_min))) begin
      kept_min = in_round;
    end else begin
      kept_min = stored_min;
    end
    stored_min_next = pop ? popped_min : kept_min;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      entry_valid <= 4'd0;
      read_index <= 2'd0;
      write_index <= 2'd0;
      ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      count <= count_next;
      entry_valid <= entry_valid_next;
      ready <= ready_next;
      ready_last <= ready;
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    stored_min <= stored_min_next;
    if (in_valid) begin
      entry_desc[write_index] <= in_desc;
      entry_round[write_index] <= in_round;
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

  // Overflow and underflow checks
  always_ff @(posedge clk) begin
    if (rst_n && check_code == 16'ha5c3) begin
      assert (!(push && !pop && count == 3'(ENTRIES)))
        else $error("afq_merge_skid: push into a full skid buffer");
      assert (!(out_pop && !out_valid))
        else $error("afq_merge_skid: pop with nothing to pop");
    end
  end

endmodule
