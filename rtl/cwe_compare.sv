// Read data intake, masked compare and merge, and the match decision.
module cwe_compare (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // R PORT
  input  logic         rvalid,
  output logic         rready,
  input  logic [5:0]   rid,
  input  logic [511:0] rdata,
  input  logic         rerror,              // RRESP[1]: SLVERR or DECERR

  input  logic [63:0]  rows_ready,
  output logic         rows_written_valid,     // payload row written, all four rows in
  output logic [5:0]   rows_written_entry,

  // ARRAY WRITE PORT FROM INGRESS
  input  logic         compare_write,
  input  logic         mask_write,
  input  logic         payload_write,
  input  logic [5:0]   array_write_entry,
  input  logic [511:0] array_write_data,

  // METADATA READS
  output logic         enables_read,
  output logic [5:0]   enables_read_entry,
  input  logic [63:0]  enables_data,
  input  logic         release_read,
  input  logic [5:0]   release_read_entry,
  output logic         release_grant,
  output logic         line_read,
  output logic [5:0]   line_read_entry,
  input  logic [41:0]  line_data,
  input  logic [7:0]   set_data,

  // OLD IMAGE, HELD UNTIL THE NEXT START
  output logic         old_load,
  output logic [5:0]   old_load_entry,
  output logic [511:0] old_image,

  // WRITE ISSUE
  output logic         write_valid,
  output logic [5:0]   write_entry,
  output logic [41:0]  write_line,
  output logic [511:0] write_data,
  output logic [63:0]  write_strobe,
  input  logic         write_free,

  // COMPLETION AND RELEASE OF A MISMATCH OR READ ERROR
  output logic         complete_valid,
  output logic [5:0]   complete_entry,
  output logic [1:0]   complete_status,
  output logic         release_valid,
  input  logic         release_ready,
  output logic [5:0]   release_entry,
  output logic [7:0]   release_set
);

  // PORT REGISTER AND SKID

  logic         ready_q;
  logic         input_valid_q;
  logic [5:0]   input_id_q;
  logic         input_error_q;
  logic [511:0] input_data_q;
  logic         skid_valid_q;
  logic [5:0]   skid_id_q;
  logic         skid_error_q;
  logic [511:0] skid_data_q;
  logic         take;
  logic         skid_load;
  logic         pop;
  logic         skid_valid_next;
  logic         head_valid;
  logic [5:0]   head_id;
  logic         head_rows_ready;
  logic         head_error;
  logic [511:0] head_data;
  logic         input_clk;
  logic         skid_clk;

  assign take = rvalid & ready_q;
  assign head_valid = input_valid_q | skid_valid_q;
  assign head_id = skid_valid_q ? skid_id_q : input_id_q;
  assign head_error = skid_valid_q ? skid_error_q : input_error_q;
  assign head_data = skid_valid_q ? skid_data_q : input_data_q;
  assign skid_load = take & input_valid_q & !skid_valid_q & !pop;
  assign skid_valid_next = skid_load | (skid_valid_q & !pop);

  cwe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  cwe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge input_clk) begin
    input_id_q <= rid;
    input_error_q <= rerror;
    input_data_q <= rdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_id_q <= input_id_q;
    skid_error_q <= input_error_q;
    skid_data_q <= input_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      input_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      input_valid_q <= take | (input_valid_q & !(pop & !skid_valid_q));
      skid_valid_q <= skid_valid_next;
    end
  end

  assign rready = ready_q;

  // PIPELINE CONTROL
  // The read stage holds the array reads and the old image, and the merge
  // stage the masked difference and the merged line. A match leaves the merge
  // stage for the decide stage, which holds it until the write port registers
  // are free. A mismatch or read error completes as it leaves the merge stage
  // and offers its RELEASE at once. The decide stage holds that RELEASE while
  // the line table cannot take it. Only the decide stage can stall.

  logic       read_valid_q;
  logic [5:0] read_entry_q;
  logic       read_error_q;
  logic [2:0] read_pending_q;                  // array reads put off by a held write
  logic       merge_valid_q;
  logic       merge_write;
  logic       merge_release;
  logic       decide_valid_q;
  logic       decide_write_q;                  // match waiting for the write port, else a RELEASE
  logic       decide_write;
  logic       decide_release;
  logic       decide_advance;
  logic       decide_load_ok;
  logic       decide_load;
  logic       merge_advance;
  logic       merge_load_ok;
  logic       read_advance;
  logic       read_load_ok;
  logic       start;
  logic       release_first_q;                 // RELEASE read refused last cycle

  assign decide_write = decide_valid_q & decide_write_q;
  assign decide_release = decide_valid_q & !decide_write_q;
  assign decide_advance = decide_valid_q & (decide_write_q ? write_free : release_ready);
  // The decide stage takes a new entry only when it is empty, so the line table's
  // ready and the write port's state do not reach back through three stages to the
  // array reads and the clock-gate enables. The compare pipeline still accepts one
  // entry every two cycles, twice the stream's rate.
  assign decide_load_ok = !decide_valid_q;
  assign merge_advance = merge_valid_q & decide_load_ok;
  assign merge_load_ok = !merge_valid_q | merge_advance;
  assign read_advance = read_valid_q & (read_pending_q == 3'd0) & merge_load_ok;
  assign read_load_ok = !read_valid_q | read_advance;
  // Both candidates are looked up at once, so the head select does not lead the row lookup.
  assign head_rows_ready = skid_valid_q ? rows_ready[skid_id_q] : rows_ready[input_id_q];
  // A RELEASE set-index read refused by a start takes the metadata port in the next cycle.
  assign start = head_valid & head_rows_ready & read_load_ok & !release_first_q;
  assign pop = start;

  // OLD IMAGE
  // A read error stores zeros as the old image, which is what its response
  // returns. The response writes the array from old_q in a later cycle.

  logic [511:0] old_q;
  logic         old_clk;

  assign old_load = start;
  assign old_load_entry = head_id;
  assign old_image = old_q;

  cwe_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_q <= head_error ? 512'd0 : head_data;
  end

  // ARRAY PORTS
  // A start reads all three arrays at once. An ingress write that meets a
  // start is held for a cycle in the hold register, and every ingress write
  // then passes through it until the header cycle, which has no write, lets it
  // drain. A start that meets a held write reads that array in the next cycle,
  // when the hold register writes another array or none.

  logic [2:0]   array_request;
  logic [2:0]   array_write;
  logic [5:0]   port_write_entry;
  logic [511:0] port_write_data;
  logic [2:0]   hold_write_q;                  // array of the held write, one-hot
  logic [5:0]   hold_entry_q;
  logic [511:0] hold_data_q;
  logic         held;
  logic         defer;
  logic         hold_clk;
  logic [2:0]   array_read;
  logic [5:0]   array_read_entry;
  logic [2:0]   read_last_q;                   // read at the last edge, data on the macro output
  logic [511:0] array_data [3];
  logic [511:0] operand [3];

  assign array_request = {payload_write, mask_write, compare_write};
  assign held = |hold_write_q;
  assign defer = (|array_request) & (held | start);
  assign array_write = held ? hold_write_q : (start ? 3'd0 : array_request);
  assign port_write_entry = held ? hold_entry_q : array_write_entry;
  assign port_write_data = held ? hold_data_q : array_write_data;

  cwe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (defer),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entry_q <= array_write_entry;
    hold_data_q <= array_write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write_q <= 3'd0;
    end else begin
      hold_write_q <= defer ? array_request : 3'd0;
    end
  end

  assign rows_written_valid = array_write[2];
  assign rows_written_entry = port_write_entry;

  // ARRAY READS

  assign array_read = ({3{start}} & ~array_write) | read_pending_q;
  assign array_read_entry = start ? head_id : read_entry_q;

  for (genvar k = 0; k < 3; k++) begin : g_array
    logic array_enable;
    logic array_write_here;
    logic [5:0] array_address;
    logic [511:0] capture_q;
    logic capture_clk;

    assign array_enable = array_write[k] | array_read[k];
    assign array_write_here = array_write[k];
    assign array_address = array_write[k] ? port_write_entry : array_read_entry;

    cwe_sram_64x256 u_low (
      .clk        (clk),
      .enable     (array_enable),
      .write      (array_write_here),
      .address    (array_address),
      .write_data (port_write_data[255:0]),
      .read_data  (array_data[k][255:0])
    );

    cwe_sram_64x256 u_high (
      .clk        (clk),
      .enable     (array_enable),
      .write      (array_write_here),
      .address    (array_address),
      .write_data (port_write_data[511:256]),
      .read_data  (array_data[k][511:256])
    );

    cwe_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_last_q[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= array_data[k];
    end

    assign operand[k] = read_last_q[k] ? array_data[k] : capture_q;
  end

  // METADATA
  // Byte enables and the line copy are read at the start. The line copy port
  // is shared with the RELEASE of a written line, which yields to a start once
  // and then goes first.

  logic        meta_last_q;
  logic [63:0] enables_capture_q;
  logic [41:0] line_capture_q;
  logic [7:0]  set_capture_q;
  logic [63:0] enables;
  logic [41:0] line;
  logic [7:0]  set;

  assign enables_read = start;
  assign enables_read_entry = head_id;
  assign line_read = start | release_read;
  assign line_read_entry = start ? head_id : release_read_entry;
  assign release_grant = !start;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_first_q <= 1'b0;
    end else begin
      release_first_q <= release_read & start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_last_q <= 1'b0;
      enables_capture_q <= 64'd0;
      line_capture_q <= 42'd0;
      set_capture_q <= 8'd0;
    end else begin
      meta_last_q <= start;
      if (meta_last_q) begin
        enables_capture_q <= enables_data;
        line_capture_q <= line_data;
        set_capture_q <= set_data;
      end
    end
  end

  assign enables = meta_last_q ? enables_data : enables_capture_q;
  assign line = meta_last_q ? line_data : line_capture_q;
  assign set = meta_last_q ? set_data : set_capture_q;

  // READ STAGE

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_entry_q <= 6'd0;
      read_error_q <= 1'b0;
      read_pending_q <= 3'd0;
      read_last_q <= 3'd0;
    end else begin
      read_valid_q <= start | (read_valid_q & !read_advance);
      if (start) begin
        read_entry_q <= head_id;
        read_error_q <= head_error;
      end
      read_pending_q <= {3{start}} & array_write;
      read_last_q <= array_read;
    end
  end

  // MASKED DIFFERENCE AND MERGE

  logic [511:0] difference;
  logic [63:0]  byte_difference;
  logic [511:0] merged;

  assign difference = (old_q ^ operand[0]) & operand[1];

  for (genvar b = 0; b < 64; b++) begin : g_byte
    assign byte_difference[b] = |difference[8*b+7:8*b];
    assign merged[8*b+7:8*b] = enables[b] ? operand[2][8*b+7:8*b] : old_q[8*b+7:8*b];
  end

  // MERGE STAGE

  logic [5:0]   merge_entry_q;
  logic         merge_error_q;
  logic [63:0]  merge_difference_q;
  logic [63:0]  merge_strobe_q;
  logic [41:0]  merge_line_q;
  logic [7:0]   merge_set_q;
  logic [511:0] merge_data_q;
  logic         merge_clk;

  cwe_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (read_advance),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data_q <= merged;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_q <= 1'b0;
      merge_entry_q <= 6'd0;
      merge_error_q <= 1'b0;
      merge_difference_q <= 64'd0;
      merge_strobe_q <= 64'd0;
      merge_line_q <= 42'd0;
      merge_set_q <= 8'd0;
    end else begin
      merge_valid_q <= read_advance | (merge_valid_q & !merge_advance);
      if (read_advance) begin
        merge_entry_q <= read_entry_q;
        merge_error_q <= read_error_q;
        merge_difference_q <= byte_difference;
        merge_strobe_q <= enables;
        merge_line_q <= line;
        merge_set_q <= set;
      end
    end
  end

  // MATCH DECISION

  assign merge_write = !merge_error_q & (merge_difference_q == 64'd0);
  assign merge_release = merge_advance & !merge_write;

  // The decide stage takes a match, or a RELEASE that the line table does not
  // take in this cycle. A RELEASE already held there goes first.
  assign decide_load = merge_advance & (merge_write | decide_release | !release_ready);

  // DECIDE STAGE

  logic [5:0]   decide_entry_q;
  logic [63:0]  decide_strobe_q;
  logic [41:0]  decide_line_q;
  logic [7:0]   decide_set_q;
  logic [511:0] decide_data_q;
  logic         decide_clk;

  cwe_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (merge_advance & merge_write),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_data_q <= merge_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid_q <= 1'b0;
      decide_write_q <= 1'b0;
      decide_entry_q <= 6'd0;
      decide_strobe_q <= 64'd0;
      decide_line_q <= 42'd0;
      decide_set_q <= 8'd0;
    end else begin
      decide_valid_q <= decide_load | (decide_valid_q & !decide_advance);
      if (decide_load) begin
        decide_write_q <= merge_write;
        decide_entry_q <= merge_entry_q;
        decide_strobe_q <= merge_strobe_q;
        decide_line_q <= merge_line_q;
        decide_set_q <= merge_set_q;
      end
    end
  end

  // DECISION

  assign write_valid = decide_write;
  assign write_entry = decide_entry_q;
  assign write_line = decide_line_q;
  assign write_data = decide_data_q;
  assign write_strobe = decide_strobe_q;

  assign complete_valid = merge_release;
  assign complete_entry = merge_entry_q;
  assign complete_status = merge_error_q ? 2'd2 : 2'd0;

  assign release_valid = decide_release | merge_release;
  assign release_entry = decide_release ? decide_entry_q : merge_entry_q;
  assign release_set = decide_release ? decide_set_q : merge_set_q;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take & input_valid_q & skid_valid_q));
      assert ((read_pending_q & array_write) == 3'd0);
      assert (!(release_first_q & !release_read));
    end
  end

endmodule
