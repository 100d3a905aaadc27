// AHB-Lite subordinate and register file of the engine, on the fabric clock.
module cwe_regs #(
  parameter int ENTRIES = 64
) (
  input  logic        hclk,
  input  logic        hreset_n,              // pin, for the address phase only
  input  logic        fabric_reset_n,        // reset synchronizer output

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,             // bit 0 (SEQ) is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_wdata,             // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // control set to cwe_cdc
  output logic        control_enable,
  output logic [21:0] control_attributes,    // {awqos, awprot, awcache, arqos, arprot, arcache}
  output logic        control_busy,

  // status and counters from cwe_cdc
  input  logic        status_enabled,
  input  logic        status_busy,
  input  logic        status_core_in_reset,
  input  logic [6:0]  status_in_flight,
  input  logic [31:0] ops_accepted,
  input  logic [31:0] ops_matched,
  input  logic [31:0] ops_mismatched,
  input  logic [31:0] read_errors,
  input  logic [31:0] write_errors,
  input  logic [31:0] line_waits,
  input  logic [31:0] set_conflicts
);

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_AXI_ATTR = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_OPS_ACCEPTED = 4'd4;
  localparam logic [3:0] INDEX_OPS_MATCHED = 4'd5;
  localparam logic [3:0] INDEX_OPS_MISMATCHED = 4'd6;
  localparam logic [3:0] INDEX_READ_ERRORS = 4'd7;
  localparam logic [3:0] INDEX_WRITE_ERRORS = 4'd8;
  localparam logic [3:0] INDEX_LINE_WAITS = 4'd9;
  localparam logic [3:0] INDEX_SET_CONFLICTS = 4'd10;

  localparam logic [7:0] ENTRY_COUNT = 8'(ENTRIES);

  logic fabric_reset;

  assign fabric_reset = !fabric_reset_n;

  // ADDRESS PHASE

  logic       capture;
  logic       capture_mapped;
  logic       transfer_pending;
  logic       transfer_write;
  logic       transfer_mapped;
  logic [3:0] transfer_index;
  logic       ready_q;
  logic       read_load;
  logic       write_commit;

  assign capture = ahb_sel & ahb_trans[1] & ahb_ready;
  assign capture_mapped = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'd0) & (ahb_addr[11:6] == 6'd0)
                        & (ahb_addr[5:2] <= INDEX_SET_CONFLICTS);

  // The bus releases its reset synchronously to hclk, so these flops leave reset from the pin
  // one cycle ahead of the synchronizer and can take a transfer in the first cycle after it.
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      transfer_pending <= 1'b0;
      transfer_write <= 1'b0;
      transfer_mapped <= 1'b0;
      transfer_index <= 4'd0;
      ready_q <= 1'b1;
    end else begin
      if (capture) begin
        transfer_pending <= 1'b1;
        transfer_write <= ahb_write;
        transfer_mapped <= capture_mapped;
        transfer_index <= ahb_addr[5:2];
      end else if (ahb_readyout) begin
        transfer_pending <= 1'b0;
      end

      if (capture & !ahb_write) begin
        ready_q <= 1'b0;
      end else if (read_load) begin
        ready_q <= 1'b1;
      end
    end
  end

  // DATA PHASE

  assign ahb_readyout = ready_q & fabric_reset_n;
  assign ahb_resp = 1'b0;

  assign read_load = transfer_pending & !transfer_write & !ready_q & fabric_reset_n;
  assign write_commit = transfer_pending & transfer_write & transfer_mapped & ahb_readyout;

  // CONTROL REGISTERS

  logic        enable_q;
  logic [3:0]  arcache_q;
  logic [2:0]  arprot_q;
  logic [3:0]  arqos_q;
  logic [3:0]  awcache_q;
  logic [2:0]  awprot_q;
  logic [3:0]  awqos_q;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      enable_q <= 1'b0;
      arcache_q <= 4'd0;
      arprot_q <= 3'd0;
      arqos_q <= 4'd0;
      awcache_q <= 4'd0;
      awprot_q <= 3'd0;
      awqos_q <= 4'd0;
    end else if (write_commit) begin
      if (transfer_index == INDEX_CTRL) begin
        enable_q <= ahb_wdata[0];
      end
      if (transfer_index == INDEX_AXI_ATTR) begin
        arcache_q <= ahb_wdata[3:0];
        arprot_q <= ahb_wdata[6:4];
        arqos_q <= ahb_wdata[11:8];
        awcache_q <= ahb_wdata[19:16];
        awprot_q <= ahb_wdata[22:20];
        awqos_q <= ahb_wdata[27:24];
      end
    end
  end

  assign control_enable = enable_q;
  assign control_attributes = {awqos_q, awprot_q, awcache_q, arqos_q, arprot_q, arcache_q};

  // The control set is sent once the write has been committed, so a send never
  // starts in the middle of a data phase that is about to change it.
  assign control_busy = transfer_pending & transfer_write & transfer_mapped
                      & ((transfer_index == INDEX_CTRL) | (transfer_index == INDEX_AXI_ATTR));

  // READ DATA

  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    read_value = 32'd0;
    if (transfer_mapped) begin
      case (transfer_index)
        INDEX_ID:             read_value = {16'h4357, 8'h01, ENTRY_COUNT};
        INDEX_CTRL:           read_value = {31'd0, enable_q};
        INDEX_AXI_ATTR:       read_value = {4'd0, awqos_q, 1'b0, awprot_q, awcache_q, 4'd0, arqos_q, 1'b0, arprot_q, arcache_q};
        INDEX_STATUS:         read_value = {17'd0, status_in_flight, 5'd0, status_core_in_reset, status_busy, status_enabled};
        INDEX_OPS_ACCEPTED:   read_value = ops_accepted;
        INDEX_OPS_MATCHED:    read_value = ops_matched;
        INDEX_OPS_MISMATCHED: read_value = ops_mismatched;
        INDEX_READ_ERRORS:    read_value = read_errors;
        INDEX_WRITE_ERRORS:   read_value = write_errors;
        INDEX_LINE_WAITS:     read_value = line_waits;
        INDEX_SET_CONFLICTS:  read_value = set_conflicts;
        default:              read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      rdata_q <= 32'd0;
    end else if (read_load) begin
      rdata_q <= read_value;
    end
  end

  assign ahb_rdata = rdata_q;

endmodule
