// AXI write address, write data and write response channels for matched entries.
module cwe_write_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // MATCHED ENTRY
  input  logic         write_valid,
  input  logic [5:0]   write_entry,
  input  logic [41:0]  write_line,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_strobe,
  output logic         write_free,

  // ATTRIBUTES
  input  logic [3:0]   attribute_cache,
  input  logic [2:0]   attribute_prot,
  input  logic [3:0]   attribute_qos,

  // AW PORT
  output logic         awvalid,
  input  logic         awready,
  output logic [5:0]   awid,
  output logic [47:0]  awaddr,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,

  // W PORT
  output logic         wvalid,
  input  logic         wready,
  output logic [511:0] wdata,
  output logic [63:0]  wstrb,

  // B PORT
  input  logic         bvalid,
  output logic         bready,
  input  logic         room,                // the RELEASE queue can take two more
  input  logic [5:0]   bid,
  input  logic         berror,              // BRESP[1]: SLVERR or DECERR

  // COMPLETION
  output logic         complete_valid,
  output logic [5:0]   complete_entry,
  output logic [1:0]   complete_status
);

  // AW AND W
  // Both port registers load together and only when both are empty, so
  // awready and wready each reach a single flip-flop.

  logic         awvalid_q;
  logic [5:0]   awid_q;
  logic [41:0]  awline_q;
  logic [3:0]   awcache_q;
  logic [2:0]   awprot_q;
  logic [3:0]   awqos_q;
  logic         wvalid_q;
  logic [511:0] wdata_q;
  logic [63:0]  wstrb_q;
  logic         load;
  logic         data_clk;

  assign write_free = !awvalid_q & !wvalid_q;
  assign load = write_valid & write_free;

  cwe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata_q <= write_data;
    wstrb_q <= write_strobe;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      awid_q <= 6'd0;
      awline_q <= 42'd0;
      awcache_q <= 4'd0;
      awprot_q <= 3'd0;
      awqos_q <= 4'd0;
    end else begin
      awvalid_q <= load | (awvalid_q & !awready);
      wvalid_q <= load | (wvalid_q & !wready);
      if (load) begin
        awid_q <= write_entry;
        awline_q <= write_line;
        awcache_q <= attribute_cache;
        awprot_q <= attribute_prot;
        awqos_q <= attribute_qos;
      end
    end
  end

  assign awvalid = awvalid_q;
  assign awid = awid_q;
  assign awaddr = {awline_q, 6'd0};
  assign awcache = awcache_q;
  assign awprot = awprot_q;
  assign awqos = awqos_q;
  assign wvalid = wvalid_q;
  assign wdata = wdata_q;
  assign wstrb = wstrb_q;

  // B
  // A write response waits only while the RELEASE queue is nearly full.

  logic       bready_q;
  logic       bvalid_q;
  logic [5:0] bid_q;
  logic       berror_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      bready_q <= room;
      bvalid_q <= bvalid & bready_q;
    end
  end

  // The response fields are taken every cycle and qualified by bvalid_q.
  always_ff @(posedge clk) begin
    bid_q <= bid;
    berror_q <= berror;
  end

  assign bready = bready_q;
  assign complete_valid = bvalid_q;
  assign complete_entry = bid_q;
  assign complete_status = berror_q ? 2'd3 : 2'd1;

endmodule
