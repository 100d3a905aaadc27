// Conditional write-if-match engine with a 512-bit AXI4 host manager and AHB-Lite registers.
module teasel_cwe #(
  parameter int ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hreset_n,              // also resets the AHB address phase registers synchronously
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // TRANSPORT REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,

  // TRANSPORT RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [511:0] rsp_data,
  output logic [15:0]  rsp_tag,
  output logic [1:0]   rsp_status,

  // AXI4 READ ADDRESS
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,

  // AXI4 READ DATA
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4 WRITE ADDRESS
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [5:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,

  // AXI4 WRITE DATA
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // AXI4 WRITE RESPONSE
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AHB-LITE REGISTERS
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_mastlock,
  input  logic         ahb_ready,
  input  logic [31:0]  ahb_wdata,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp
);

  // RESETS

  logic core_reset_n;
  logic core_reset;
  logic fabric_reset_n;
  logic fabric_reset;

  cwe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  cwe_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hreset_n),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign fabric_reset = !fabric_reset_n;

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // REGISTERS AND CONTROL CROSSING

  logic       core_accept_enable;
  logic [3:0] core_arcache;
  logic [2:0] core_arprot;
  logic [3:0] core_arqos;
  logic [3:0] core_awcache;
  logic [2:0] core_awprot;
  logic [3:0] core_awqos;
  logic       core_idle;
  logic [6:0] core_in_flight;
  logic       event_accepted;
  logic       event_matched;
  logic       event_mismatched;
  logic       event_read_error;
  logic       event_write_error;
  logic       event_line_wait;
  logic       event_set_conflict;

  logic        control_enable;
  logic [21:0] control_attributes;
  logic        control_busy;
  logic        status_enabled;
  logic        status_busy;
  logic        status_core_in_reset;
  logic [6:0]  status_in_flight;
  logic [31:0] ops_accepted;
  logic [31:0] ops_matched;
  logic [31:0] ops_mismatched;
  logic [31:0] read_errors;
  logic [31:0] write_errors;
  logic [31:0] line_waits;
  logic [31:0] set_conflicts;

  // The address phase registers take the raw hreset_n pin.
  cwe_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .hclk                 (hclk),
    .hreset_n             (hreset_n),
    .fabric_reset_n       (fabric_reset_n),
    .ahb_sel              (ahb_sel),
    .ahb_addr             (ahb_addr),
    .ahb_trans            (ahb_trans),
    .ahb_write            (ahb_write),
    .ahb_size             (ahb_size),
    .ahb_ready            (ahb_ready),
    .ahb_wdata            (ahb_wdata),
    .ahb_rdata            (ahb_rdata),
    .ahb_readyout         (ahb_readyout),
    .ahb_resp             (ahb_resp),
    .control_enable       (control_enable),
    .control_attributes   (control_attributes),
    .control_busy         (control_busy),
    .status_enabled       (status_enabled),
    .status_busy          (status_busy),
    .status_core_in_reset (status_core_in_reset),
    .status_in_flight     (status_in_flight),
    .ops_accepted         (ops_accepted),
    .ops_matched          (ops_matched),
    .ops_mismatched       (ops_mismatched),
    .read_errors          (read_errors),
    .write_errors         (write_errors),
    .line_waits           (line_waits),
    .set_conflicts        (set_conflicts)
  );

  cwe_cdc u_cdc (
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_accept_enable   (core_accept_enable),
    .core_arcache         (core_arcache),
    .core_arprot          (core_arprot),
    .core_arqos           (core_arqos),
    .core_awcache         (core_awcache),
    .core_awprot          (core_awprot),
    .core_awqos           (core_awqos),
    .core_idle            (core_idle),
    .core_in_flight       (core_in_flight),
    .event_accepted       (event_accepted),
    .event_matched        (event_matched),
    .event_mismatched     (event_mismatched),
    .event_read_error     (event_read_error),
    .event_write_error    (event_write_error),
    .event_line_wait      (event_line_wait),
    .event_set_conflict   (event_set_conflict),
    .scan_en              (scan_en),
    .hclk                 (hclk),
    .fabric_reset         (fabric_reset),
    .control_enable       (control_enable),
    .control_attributes   (control_attributes),
    .control_busy         (control_busy),
    .status_enabled       (status_enabled),
    .status_busy          (status_busy),
    .status_core_in_reset (status_core_in_reset),
    .status_in_flight     (status_in_flight),
    .ops_accepted         (ops_accepted),
    .ops_matched          (ops_matched),
    .ops_mismatched       (ops_mismatched),
    .read_errors          (read_errors),
    .write_errors         (write_errors),
    .line_waits           (line_waits),
    .set_conflicts        (set_conflicts)
  );

  // INTERNAL NETS

  logic         req_ready_q;
  logic [1:0]   freed_count;
  logic         entry_freeing;
  logic         header_open;
  logic         entries_idle;
  logic         free_valid;
  logic [5:0]   free_entry;
  logic         allocate_valid;
  logic [5:0]   allocate_entry;
  logic         rows_written_valid;
  logic [5:0]   rows_written_entry;
  logic [63:0]  rows_ready;
  logic         meta_write;
  logic [5:0]   meta_write_entry;
  logic [63:0]  meta_enables_write_data;
  logic [63:0]  meta_line_tag_write_data;
  logic [63:0]  meta_line_set_write_data;
  logic         compare_write;
  logic         mask_write;
  logic         payload_write;
  logic [5:0]   array_write_entry;
  logic [511:0] array_write_data;
  logic         insert_valid;
  logic         insert_ready;
  logic [5:0]   insert_entry;
  logic [41:0]  insert_line;
  logic         last_valid;
  logic [5:0]   last_entry;
  logic [41:0]  last_line;
  logic         ready_valid;
  logic [5:0]   ready_entry;
  logic         early_valid;
  logic [5:0]   early_entry;
  logic         early_taken;
  logic         read_queue_valid;
  logic [5:0]   read_queue_entry;
  logic         read_queue_pop;
  logic         address_read;
  logic [5:0]   address_read_entry;
  logic         meta_line_tag_read;
  logic [5:0]   meta_line_tag_read_entry;
  logic [63:0]  meta_line_tag_read_data;
  logic         enables_read;
  logic [5:0]   enables_read_entry;
  logic [63:0]  meta_enables_read_data;
  logic         line_read;
  logic [5:0]   line_read_entry;
  logic [63:0]  meta_line_set_read_data;
  logic         release_read;
  logic [5:0]   release_read_entry;
  logic         release_grant;
  logic         compare_release_valid;
  logic         compare_release_ready;
  logic [5:0]   compare_release_entry;
  logic [7:0]   compare_release_set;
  logic         release_valid;
  logic         release_ready;
  logic [5:0]   release_entry;
  logic [7:0]   release_set;
  logic         released_valid;
  logic [5:0]   released_entry;
  logic         old_load;
  logic [5:0]   old_load_entry;
  logic [511:0] old_image;
  logic         write_valid;
  logic [5:0]   write_entry;
  logic [41:0]  write_line;
  logic [511:0] write_data;
  logic [63:0]  write_strobe;
  logic         write_free;
  logic         compare_complete_valid;
  logic [5:0]   compare_complete_entry;
  logic [1:0]   compare_complete_status;
  logic         write_complete_valid;
  logic [5:0]   write_complete_entry;
  logic [1:0]   write_complete_status;
  logic         write_complete_room;
  logic         completion_valid;
  logic [5:0]   completion_entry;
  logic [1:0]   completion_status;
  logic         completion_pop;
  logic         row_read_valid;
  logic [5:0]   row_read_entry;
  logic         rsp_valid_q;
  logic         arvalid_q;
  logic         rready_q;
  logic         awvalid_q;
  logic         wvalid_q;
  logic         bready_q;

  // INGRESS

  cwe_ingress #(
    .ENTRIES (ENTRIES)
  ) u_ingress (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready_q),
    .req_data           (req_data),
    .accept_enable      (core_accept_enable),
    .freed_count        (freed_count),
    .entry_freeing      (entry_freeing),
    .header_open        (header_open),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .allocate_valid     (allocate_valid),
    .allocate_entry     (allocate_entry),
    .meta_write         (meta_write),
    .meta_write_entry   (meta_write_entry),
    .meta_enables_data  (meta_enables_write_data),
    .meta_line_tag_data (meta_line_tag_write_data),
    .meta_line_set_data (meta_line_set_write_data),
    .compare_write      (compare_write),
    .mask_write         (mask_write),
    .payload_write      (payload_write),
    .array_write_entry  (array_write_entry),
    .array_write_data   (array_write_data),
    .insert_valid       (insert_valid),
    .insert_ready       (insert_ready),
    .insert_entry       (insert_entry),
    .insert_line        (insert_line),
    .last_valid         (last_valid),
    .last_entry         (last_entry),
    .last_line          (last_line),
    .event_accepted     (event_accepted)
  );

  // METADATA
  // Byte enables; line and tag; line copy and set index.

  cwe_rf_64x64 u_meta_enables (
    .clk           (clk),
    .read_enable   (enables_read),
    .read_address  (enables_read_entry),
    .read_data     (meta_enables_read_data),
    .write_enable  (meta_write),
    .write_address (meta_write_entry),
    .write_data    (meta_enables_write_data),
    .write_mask    ({64{1'b1}})
  );

  cwe_rf_64x64 u_meta_line_tag (
    .clk           (clk),
    .read_enable   (meta_line_tag_read),
    .read_address  (meta_line_tag_read_entry),
    .read_data     (meta_line_tag_read_data),
    .write_enable  (meta_write),
    .write_address (meta_write_entry),
    .write_data    (meta_line_tag_write_data),
    .write_mask    ({64{1'b1}})
  );

  cwe_rf_64x64 u_meta_line_set (
    .clk           (clk),
    .read_enable   (line_read),
    .read_address  (line_read_entry),
    .read_data     (meta_line_set_read_data),
    .write_enable  (meta_write),
    .write_address (meta_write_entry),
    .write_data    (meta_line_set_write_data),
    .write_mask    ({64{1'b1}})
  );

  // LINE TABLE

  cwe_line_table u_line_table (
    .clk            (clk),
    .reset          (core_reset),
    .insert_valid   (insert_valid),
    .insert_ready   (insert_ready),
    .insert_entry   (insert_entry),
    .insert_line    (insert_line),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_entry  (release_entry),
    .release_set    (release_set),
    .ready_valid    (ready_valid),
    .ready_entry    (ready_entry),
    .early_valid    (early_valid),
    .early_entry    (early_entry),
    .early_taken    (early_taken),
    .released_valid (released_valid),
    .released_entry (released_entry),
    .line_wait      (event_line_wait),
    .set_conflict   (event_set_conflict)
  );

  // ENTRY CONTROL

  cwe_entry_ctrl #(
    .ENTRIES (ENTRIES)
  ) u_entry_ctrl (
    .clk                     (clk),
    .reset                   (core_reset),
    .free_valid              (free_valid),
    .free_entry              (free_entry),
    .allocate_valid          (allocate_valid),
    .allocate_entry          (allocate_entry),
    .rows_written_valid      (rows_written_valid),
    .rows_written_entry      (rows_written_entry),
    .rows_ready              (rows_ready),
    .ready_valid             (ready_valid),
    .ready_entry             (ready_entry),
    .read_queue_valid        (read_queue_valid),
    .read_queue_entry        (read_queue_entry),
    .read_queue_pop          (read_queue_pop),
    .write_complete_valid    (write_complete_valid),
    .write_complete_entry    (write_complete_entry),
    .write_complete_status   (write_complete_status),
    .write_complete_room     (write_complete_room),
    .compare_complete_valid  (compare_complete_valid),
    .compare_complete_entry  (compare_complete_entry),
    .compare_complete_status (compare_complete_status),
    .completion_valid        (completion_valid),
    .completion_entry        (completion_entry),
    .completion_status       (completion_status),
    .completion_pop          (completion_pop),
    .compare_release_valid   (compare_release_valid),
    .compare_release_ready   (compare_release_ready),
    .compare_release_entry   (compare_release_entry),
    .compare_release_set     (compare_release_set),
    .release_read            (release_read),
    .release_read_entry      (release_read_entry),
    .release_grant           (release_grant),
    .release_set_data        (meta_line_set_read_data[49:42]),
    .release_valid           (release_valid),
    .release_ready           (release_ready),
    .release_entry           (release_entry),
    .release_set             (release_set),
    .released_valid          (released_valid),
    .released_entry          (released_entry),
    .row_read_valid          (row_read_valid),
    .row_read_entry          (row_read_entry),
    .freed_count             (freed_count),
    .entry_freeing           (entry_freeing),
    .in_flight               (core_in_flight),
    .idle                    (entries_idle)
  );

  // A header taken at the pin counts as in flight before its entry is allocated.
  assign core_idle = entries_idle & !header_open;

  // READ ISSUE

  cwe_read_issue u_read_issue (
    .clk             (clk),
    .reset           (core_reset),
    .queue_valid     (read_queue_valid),
    .queue_entry     (read_queue_entry),
    .queue_pop       (read_queue_pop),
    .early_valid     (early_valid),
    .early_entry     (early_entry),
    .early_line      (insert_line),
    .early_taken     (early_taken),
    .last_valid      (last_valid),
    .last_entry      (last_entry),
    .last_line       (last_line),
    .meta_read       (address_read),
    .meta_read_entry (address_read_entry),
    .meta_line       (meta_line_tag_read_data[41:0]),
    .attribute_cache (core_arcache),
    .attribute_prot  (core_arprot),
    .attribute_qos   (core_arqos),
    .arvalid         (arvalid_q),
    .arready         (m_axi_arready),
    .arid            (m_axi_arid),
    .araddr          (m_axi_araddr),
    .arcache         (m_axi_arcache),
    .arprot          (m_axi_arprot),
    .arqos           (m_axi_arqos)
  );

  // COMPARE

  cwe_compare u_compare (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .rvalid             (m_axi_rvalid),
    .rready             (rready_q),
    .rid                (m_axi_rid),
    .rdata              (m_axi_rdata),
    .rerror             (m_axi_rresp[1]),
    .rows_ready         (rows_ready),
    .rows_written_valid (rows_written_valid),
    .rows_written_entry (rows_written_entry),
    .compare_write      (compare_write),
    .mask_write         (mask_write),
    .payload_write      (payload_write),
    .array_write_entry  (array_write_entry),
    .array_write_data   (array_write_data),
    .enables_read       (enables_read),
    .enables_read_entry (enables_read_entry),
    .enables_data       (meta_enables_read_data),
    .release_read       (release_read),
    .release_read_entry (release_read_entry),
    .release_grant      (release_grant),
    .line_read          (line_read),
    .line_read_entry    (line_read_entry),
    .line_data          (meta_line_set_read_data[41:0]),
    .set_data           (meta_line_set_read_data[49:42]),
    .old_load           (old_load),
    .old_load_entry     (old_load_entry),
    .old_image          (old_image),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .write_line         (write_line),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_free         (write_free),
    .complete_valid     (compare_complete_valid),
    .complete_entry     (compare_complete_entry),
    .complete_status    (compare_complete_status),
    .release_valid      (compare_release_valid),
    .release_ready      (compare_release_ready),
    .release_entry      (compare_release_entry),
    .release_set        (compare_release_set)
  );

  // WRITE ISSUE

  cwe_write_issue u_write_issue (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_free      (write_free),
    .attribute_cache (core_awcache),
    .attribute_prot  (core_awprot),
    .attribute_qos   (core_awqos),
    .awvalid         (awvalid_q),
    .awready         (m_axi_awready),
    .awid            (m_axi_awid),
    .awaddr          (m_axi_awaddr),
    .awcache         (m_axi_awcache),
    .awprot          (m_axi_awprot),
    .awqos           (m_axi_awqos),
    .wvalid          (wvalid_q),
    .wready          (m_axi_wready),
    .wdata           (m_axi_wdata),
    .wstrb           (m_axi_wstrb),
    .bvalid          (m_axi_bvalid),
    .bready          (bready_q),
    .room            (write_complete_room),
    .bid             (m_axi_bid),
    .berror          (m_axi_bresp[1]),
    .complete_valid  (write_complete_valid),
    .complete_entry  (write_complete_entry),
    .complete_status (write_complete_status)
  );

  // RESPONSE

  cwe_response u_response (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .completion_valid   (completion_valid),
    .completion_entry   (completion_entry),
    .completion_status  (completion_status),
    .completion_pop     (completion_pop),
    .old_load           (old_load),
    .old_load_entry     (old_load_entry),
    .old_image          (old_image),
    .address_read       (address_read),
    .address_read_entry (address_read_entry),
    .meta_read          (meta_line_tag_read),
    .meta_read_entry    (meta_line_tag_read_entry),
    .meta_tag           (meta_line_tag_read_data[57:42]),
    .rsp_valid          (rsp_valid_q),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .rsp_tag            (rsp_tag),
    .rsp_status         (rsp_status),
    .row_read_valid     (row_read_valid),
    .row_read_entry     (row_read_entry),
    .event_matched      (event_matched),
    .event_mismatched   (event_mismatched),
    .event_read_error   (event_read_error),
    .event_write_error  (event_write_error)
  );

  // PORT GATING
  // Handshake outputs are forced low from the moment reset is asserted,
  // because their flip-flops only clear at the following edge.

  assign req_ready = req_ready_q & core_reset_n;
  assign rsp_valid = rsp_valid_q & core_reset_n;
  assign m_axi_arvalid = arvalid_q & core_reset_n;
  assign m_axi_rready = rready_q & core_reset_n;
  assign m_axi_awvalid = awvalid_q & core_reset_n;
  assign m_axi_wvalid = wvalid_q & core_reset_n;
  assign m_axi_bready = bready_q & core_reset_n;

  // FIXED AXI FIELDS
  // One 64-byte INCR beat per access.

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_wlast = 1'b1;

  // UNUSED INPUTS
  // OKAY and EXOKAY both count as success, every burst is a single beat, and
  // the AHB burst, protection and lock attributes do not change a register access.

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, m_axi_rlast, m_axi_rresp[0], m_axi_bresp[0],
                           ahb_burst, ahb_prot, ahb_mastlock,
                           meta_line_tag_read_data[63:58], meta_line_set_read_data[63:50]};

endmodule
