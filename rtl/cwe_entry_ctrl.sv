// Entry bookkeeping: free list, row fill state, read queue, completion queue and release requests.
module cwe_entry_ctrl #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset,

  // ALLOCATION
  output logic        free_valid,
  output logic [5:0]  free_entry,
  input  logic        allocate_valid,
  input  logic [5:0]  allocate_entry,
  input  logic        rows_written_valid,
  input  logic [5:0]  rows_written_entry,
  output logic [63:0] rows_ready,

  // READ QUEUE
  input  logic        ready_valid,
  input  logic [5:0]  ready_entry,
  output logic        read_queue_valid,
  output logic [5:0]  read_queue_entry,
  input  logic        read_queue_pop,

  // COMPLETIONS
  input  logic        write_complete_valid,
  input  logic [5:0]  write_complete_entry,
  input  logic [1:0]  write_complete_status,
  output logic        write_complete_room,     // room for two more B completions
  input  logic        compare_complete_valid,
  input  logic [5:0]  compare_complete_entry,
  input  logic [1:0]  compare_complete_status,
  output logic        completion_valid,
  output logic [5:0]  completion_entry,
  output logic [1:0]  completion_status,
  input  logic        completion_pop,

  // RELEASE
  input  logic        compare_release_valid,
  output logic        compare_release_ready,
  input  logic [5:0]  compare_release_entry,
  input  logic [7:0]  compare_release_set,
  output logic        release_read,
  output logic [5:0]  release_read_entry,
  input  logic        release_grant,
  input  logic [7:0]  release_set_data,
  output logic        release_valid,
  input  logic        release_ready,
  output logic [5:0]  release_entry,
  output logic [7:0]  release_set,
  input  logic        released_valid,
  input  logic [5:0]  released_entry,

  // RESPONSE ROW READ
  input  logic        row_read_valid,
  input  logic [5:0]  row_read_entry,

  output logic [1:0]  freed_count,
  output logic        entry_freeing,
  output logic [6:0]  in_flight,
  output logic        idle
);

  // Entries above ENTRIES are never handed out.
  localparam logic [63:0] ABSENT_ENTRIES = (ENTRIES >= 64) ? 64'd0 : ~((64'd1 << ENTRIES) - 64'd1);

  function automatic logic [63:0] one_hot(input logic valid, input logic [5:0] index);
    one_hot = valid ? (64'd1 << index) : 64'd0;
  endfunction

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    lowest_set = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 6'(i);
      end
    end
  endfunction

  // ENTRY STATE

  logic [63:0] busy_q;
  logic [63:0] rows_ready_q;
  logic [63:0] row_read_q;                     // old image and tag read for the response
  logic [63:0] released_q;                     // RELEASE past the line table's decision
  logic [63:0] allocate_bit;
  logic [63:0] row_read_bit;
  logic [63:0] released_bit;
  logic [63:0] row_read_done;
  logic [63:0] released_done;
  logic [63:0] freed;
  logic [63:0] busy_next;
  logic [63:0] busy_offered;
  logic        free_valid_q;
  logic [5:0]  free_entry_q;

  assign allocate_bit = one_hot(allocate_valid, allocate_entry);
  assign row_read_bit = one_hot(row_read_valid, row_read_entry);
  assign released_bit = one_hot(released_valid, released_entry);

  assign row_read_done = row_read_q | row_read_bit;
  assign released_done = released_q | released_bit;
  assign freed = row_read_done & released_done;
  assign busy_next = (busy_q & ~freed) | allocate_bit | ABSENT_ENTRIES;

  // The next free entry is encoded from the registered state, so the release
  // decision does not reach the encoder. A header claims an entry at the pin
  // and allocates it two edges after the entry was freed at the latest, and
  // by then the freed entry is in busy_q.
  assign busy_offered = busy_q | allocate_bit | ABSENT_ENTRIES;
  assign free_valid = free_valid_q;
  assign free_entry = free_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= ABSENT_ENTRIES;
      rows_ready_q <= 64'd0;
      row_read_q <= 64'd0;
      released_q <= 64'd0;
      free_valid_q <= 1'b0;
      free_entry_q <= 6'd0;
    end else begin
      busy_q <= busy_next;
      rows_ready_q <= (rows_ready_q & ~allocate_bit) | one_hot(rows_written_valid, rows_written_entry);
      row_read_q <= row_read_done & ~freed;
      released_q <= released_done & ~freed;
      free_valid_q <= !(&busy_offered);
      free_entry_q <= lowest_set(~busy_offered);
    end
  end

  assign rows_ready = rows_ready_q;

  // IN-FLIGHT COUNT
  // At most two entries are freed in one cycle, one by its row read and one by
  // its release. An entry whose row read and release fall in one cycle counts
  // as freed by its row read.

  // The count takes the frees one cycle late, so the release decision does not
  // reach its adder. The engine reads as idle one cycle later.

  logic [6:0] in_flight_q;
  logic [1:0] freed_count_q;
  logic       freed_by_row_read;
  logic       freed_by_release;
  logic [6:0] in_flight_next;

  assign freed_by_row_read = row_read_valid & released_done[row_read_entry];
  assign freed_by_release = released_valid & row_read_q[released_entry];
  assign freed_count = {freed_by_row_read & freed_by_release, freed_by_row_read ^ freed_by_release};
  assign in_flight_next = in_flight_q + {6'd0, allocate_valid} - {5'd0, freed_count_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight_q <= 7'd0;
      freed_count_q <= 2'd0;
    end else begin
      in_flight_q <= in_flight_next;
      freed_count_q <= freed_count;
    end
  end

  assign entry_freeing = freed_by_row_read | freed_by_release;
  assign in_flight = in_flight_q;
  assign idle = (in_flight_q == 7'd0) & (freed_count_q == 2'd0);

  // READ QUEUE
  // Entries become ready in the line table's order and leave in that order.
  // An empty queue passes the incoming entry straight through.

  logic [5:0] read_memory [64];
  logic [5:0] read_write_pointer_q;
  logic [5:0] read_read_pointer_q;
  logic [6:0] read_count_q;
  logic       read_empty;
  logic       read_push;

  assign read_empty = (read_count_q == 7'd0);
  assign read_queue_valid = !read_empty | ready_valid;
  assign read_queue_entry = read_empty ? ready_entry : read_memory[read_read_pointer_q];
  assign read_push = ready_valid & !(read_empty & read_queue_pop);

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_memory[read_write_pointer_q] <= ready_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_write_pointer_q <= 6'd0;
      read_read_pointer_q <= 6'd0;
      read_count_q <= 7'd0;
    end else begin
      if (read_push) begin
        read_write_pointer_q <= read_write_pointer_q + 6'd1;
      end
      if (read_queue_pop & !read_empty) begin
        read_read_pointer_q <= read_read_pointer_q + 6'd1;
      end
      read_count_q <= read_count_q + {6'd0, read_push} - {6'd0, read_queue_pop & !read_empty};
    end
  end

  // COMPLETION QUEUE
  // A write completion and a compare completion in one cycle are queued in
  // that order. An empty queue offers the first incoming completion straight
  // to the response, and stores it only when the response does not take it.

  logic [7:0] completion_memory [64];
  logic [5:0] completion_write_pointer_q;
  logic [5:0] completion_read_pointer_q;
  logic [6:0] completion_count_q;
  logic       completion_empty;
  logic       completion_bypass;
  logic       push_write;
  logic       push_compare;
  logic       pop_stored;
  logic [5:0] second_pointer;
  logic [7:0] write_word;
  logic [7:0] compare_word;
  logic [7:0] head_word;
  logic [6:0] push_count;

  assign write_word = {write_complete_status, write_complete_entry};
  assign compare_word = {compare_complete_status, compare_complete_entry};
  assign completion_empty = (completion_count_q == 7'd0);
  assign completion_bypass = completion_empty & completion_pop;
  assign push_write = write_complete_valid & !completion_bypass;
  assign push_compare = compare_complete_valid & !(completion_bypass & !write_complete_valid);
  assign pop_stored = completion_pop & !completion_empty;
  assign second_pointer = push_write ? completion_write_pointer_q + 6'd1 : completion_write_pointer_q;
  assign push_count = {6'd0, push_write} + {6'd0, push_compare};

  always_ff @(posedge clk) begin
    if (push_write) begin
      completion_memory[completion_write_pointer_q] <= write_word;
    end
    if (push_compare) begin
      completion_memory[second_pointer] <= compare_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_write_pointer_q <= 6'd0;
      completion_read_pointer_q <= 6'd0;
      completion_count_q <= 7'd0;
    end else begin
      completion_write_pointer_q <= completion_write_pointer_q + push_count[5:0];
      if (pop_stored) begin
        completion_read_pointer_q <= completion_read_pointer_q + 6'd1;
      end
      completion_count_q <= completion_count_q + push_count - {6'd0, pop_stored};
    end
  end

  assign head_word = !completion_empty ? completion_memory[completion_read_pointer_q]
                   : (write_complete_valid ? write_word : compare_word);
  assign completion_valid = !completion_empty | write_complete_valid | compare_complete_valid;
  assign completion_entry = head_word[5:0];
  assign completion_status = head_word[7:6];

  // RELEASE
  // A mismatch or read error brings its set index from the compare. An entry
  // completed by its B response waits in a queue, in B order, until its set
  // index has been read from the metadata, and then in the stage. RELEASEs go
  // to the line table in completion order, so the stage goes ahead of a compare
  // RELEASE unless that one completed before every written line still pending.

  localparam int RELEASE_DEPTH = 4;

  logic [5:0] release_memory [RELEASE_DEPTH];
  logic [1:0] release_write_pointer_q;
  logic [1:0] release_read_pointer_q;
  logic [2:0] release_count_q;
  logic       release_stage_q;                 // set index read, RELEASE offered
  logic [5:0] release_entry_q;
  logic       release_fresh_q;                 // set index on the register file output
  logic [7:0] release_set_q;
  logic       compare_held_q;                  // compare RELEASE refused, offered again
  logic [6:0] compare_older_q;                 // written lines completed before the held one
  logic       release_empty;
  logic       release_pick_valid;
  logic [5:0] release_pick;
  logic       stage_first;
  logic       release_stage_taken;
  logic       release_stage_free;
  logic       release_start;
  logic       release_push;
  logic       release_pop;
  logic       release_stage_next;
  logic [2:0] release_count_next;
  logic [6:0] written_pending_next;
  logic       compare_hold;
  logic       release_from_stage;

  assign release_empty = (release_count_q == 3'd0);
  assign release_pick_valid = !release_empty | write_complete_valid;
  assign release_pick = release_empty ? write_complete_entry : release_memory[release_read_pointer_q];

  // Every term below is a register, so the stage's turn and the set-index read
  // are known early in the cycle. A held compare RELEASE is offered again for
  // certain, so the stage is taken exactly when it goes first and the line
  // table is ready.
  assign stage_first = release_stage_q & !(compare_held_q & (compare_older_q == 7'd0));
  assign release_stage_taken = stage_first & release_ready;
  assign release_stage_free = !release_stage_q | release_stage_taken;
  assign release_read = release_pick_valid & release_stage_free;
  assign release_read_entry = release_pick;
  assign release_start = release_read & release_grant;

  assign release_push = write_complete_valid & !(release_empty & release_start);
  assign release_pop = release_start & !release_empty;
  assign release_stage_next = release_start | (release_stage_q & !release_stage_taken);
  assign release_count_next = release_count_q + {2'd0, release_push} - {2'd0, release_pop};
  // Moving an entry from the queue to the stage leaves the sum unchanged, so the
  // sum does not wait for the read grant.
  assign written_pending_next = {4'd0, release_count_q} + {6'd0, release_stage_q} + {6'd0, write_complete_valid}
                              - {6'd0, release_stage_taken};

  // A B completion reaches the queue a cycle after its handshake, and bready is
  // registered, so two places are kept for the handshakes already under way. The
  // pop is left out, to keep the compare start off this path.
  assign write_complete_room = ({1'b0, release_count_q} + {3'd0, write_complete_valid}) <= 4'(RELEASE_DEPTH - 2);

  // A compare RELEASE refused for the first time counts the written lines still
  // pending, which all completed before it, and goes once they are decided.
  assign compare_hold = compare_release_valid & !compare_release_ready;

  // The slot at the write pointer is free, so every B completion writes it, and
  // only the pointer waits for the read grant. This keeps the compare start out
  // of the queue's write enables.
  always_ff @(posedge clk) begin
    if (write_complete_valid) begin
      release_memory[release_write_pointer_q] <= write_complete_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_write_pointer_q <= 2'd0;
      release_read_pointer_q <= 2'd0;
      release_count_q <= 3'd0;
      release_stage_q <= 1'b0;
      release_entry_q <= 6'd0;
      release_fresh_q <= 1'b0;
      release_set_q <= 8'd0;
      compare_held_q <= 1'b0;
      compare_older_q <= 7'd0;
    end else begin
      if (release_push) begin
        release_write_pointer_q <= release_write_pointer_q + 2'd1;
      end
      if (release_pop) begin
        release_read_pointer_q <= release_read_pointer_q + 2'd1;
      end
      release_count_q <= release_count_next;
      release_stage_q <= release_stage_next;
      if (release_read) begin
        release_entry_q <= release_pick;
      end
      release_fresh_q <= release_start;
      if (release_fresh_q) begin
        release_set_q <= release_set_data;
      end
      compare_held_q <= compare_hold;
      if (compare_hold & !compare_held_q) begin
        compare_older_q <= written_pending_next;
      end else if (release_stage_taken & (compare_older_q != 7'd0)) begin
        compare_older_q <= compare_older_q - 7'd1;
      end
    end
  end

  assign compare_release_ready = release_ready & !stage_first;
  assign release_from_stage = stage_first | !compare_release_valid;
  assign release_valid = compare_release_valid | release_stage_q;
  assign release_entry = release_from_stage ? release_entry_q : compare_release_entry;
  assign release_set = !release_from_stage ? compare_release_set
                     : (release_fresh_q ? release_set_data : release_set_q);

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(allocate_valid & busy_q[allocate_entry] & !freed[allocate_entry]));
      assert (!(read_push & (read_count_q == 7'd64)));
      assert (!(completion_pop & !completion_valid));
      assert (!(row_read_valid & !busy_q[row_read_entry]));
      assert (!(released_valid & !busy_q[released_entry]));
      assert (!(release_push & (release_count_q == 3'(RELEASE_DEPTH))));
      assert (!(compare_held_q & !compare_release_valid));
    end
  end

endmodule
