// Crossings between the register block on hclk and the core on clk.
module cwe_cdc (
  // CORE SIDE
  input  logic        clk,
  input  logic        core_reset,
  output logic        core_accept_enable,
  output logic [3:0]  core_arcache,
  output logic [2:0]  core_arprot,
  output logic [3:0]  core_arqos,
  output logic [3:0]  core_awcache,
  output logic [2:0]  core_awprot,
  output logic [3:0]  core_awqos,
  input  logic        core_idle,
  input  logic [6:0]  core_in_flight,
  input  logic        event_accepted,
  input  logic        event_matched,
  input  logic        event_mismatched,
  input  logic        event_read_error,
  input  logic        event_write_error,
  input  logic        event_line_wait,
  input  logic        event_set_conflict,
  input  logic        scan_en,

  // FABRIC SIDE
  input  logic        hclk,
  input  logic        fabric_reset,
  input  logic        control_enable,
  input  logic [21:0] control_attributes,
  input  logic        control_busy,
  output logic        status_enabled,
  output logic        status_busy,
  output logic        status_core_in_reset,
  output logic [6:0]  status_in_flight,
  output logic [31:0] ops_accepted,
  output logic [31:0] ops_matched,
  output logic [31:0] ops_mismatched,
  output logic [31:0] read_errors,
  output logic [31:0] write_errors,
  output logic [31:0] line_waits,
  output logic [31:0] set_conflicts
);

  // Both crossings use a four-phase handshake. Its rest state, request and acknowledge
  // low, is also the reset state, so a reset on either side returns that side to rest
  // and the other side completes the handshake by the ordinary rules. This relies on the
  // minimum low times of the reset pins, 8 clk cycles for rst_n and 1 hclk cycle for
  // hreset_n, so that the far side sees the request or acknowledge fall before the near
  // side leaves reset.

  localparam int SNAPSHOT_WIDTH = 233;

  logic        fabric_active_sync;         // clk, low from a fabric reset
  logic        control_request;            // hclk
  logic        control_request_sync;       // clk
  logic        control_acknowledge;        // clk
  logic        control_acknowledge_sync;   // hclk
  logic        control_valid;              // clk, a control set arrived since the core reset
  logic        control_valid_sync;         // hclk
  logic [22:0] control_data;               // hclk, held {enable, attributes}
  logic        core_in_reset;              // clk
  logic        snapshot_request;           // clk
  logic        snapshot_request_sync;      // hclk
  logic        snapshot_acknowledge;       // hclk
  logic        snapshot_acknowledge_sync;  // clk
  logic [SNAPSHOT_WIDTH-1:0] snapshot_data;  // clk, held

  // SYNCHRONIZERS INTO CLK

  // The fabric reset synchronizer's output asserts at once, so the core stops taking headers
  // two clk edges after hreset_n falls, without waiting for an hclk edge.
  cwe_sync u_fabric_active_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (!fabric_reset),
    .q     (fabric_active_sync)
  );

  cwe_sync u_control_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (control_request),
    .q     (control_request_sync)
  );

  cwe_sync u_snapshot_acknowledge_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  // SYNCHRONIZERS INTO HCLK

  cwe_sync u_control_acknowledge_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (control_acknowledge),
    .q     (control_acknowledge_sync)
  );

  cwe_sync u_control_valid_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (control_valid),
    .q     (control_valid_sync)
  );

  cwe_sync u_snapshot_request_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  cwe_sync u_core_in_reset_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (core_in_reset),
    .q     (status_core_in_reset)
  );

  // CONTROL SEND

  // The core asks for a new control set by clearing control_valid in its own reset, so a
  // core reset shorter than an hclk period still leads to a resend.
  logic send_needed;
  logic send_start;

  assign send_start = !fabric_reset & !status_core_in_reset & !control_request & !control_acknowledge_sync
                    & !control_busy & (send_needed | !control_valid_sync);

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      control_request <= 1'b0;
      send_needed <= 1'b1;
    end else begin
      // A set in transit when the core enters reset is withdrawn, because it may
      // be older than a write made during the reset. The core asks again after it.
      if (status_core_in_reset) begin
        control_request <= 1'b0;
      end else if (send_start) begin
        control_request <= 1'b1;
      end else if (control_acknowledge_sync) begin
        control_request <= 1'b0;
      end

      if (control_busy) begin
        send_needed <= 1'b1;
      end else if (send_start) begin
        send_needed <= 1'b0;
      end
    end
  end

  // Held data has no reset. A reset on this side must not change a word that the core
  // may still be loading from a request already inside its synchronizer.
  always_ff @(posedge hclk) begin
    if (send_start) begin
      control_data <= {control_enable, control_attributes};
    end
  end

  // CONTROL RECEIVE

  logic        control_load;
  logic        enable_q;
  logic        accept_q;
  logic [21:0] received_attributes;
  logic [21:0] applied_attributes;
  logic        attributes_pending;
  logic        load_attributes_pending;    // incoming set differs from the applied one
  logic        accept_held;
  logic        accept_loaded;

  assign control_load = control_request_sync & !control_acknowledge;
  assign attributes_pending = (received_attributes != applied_attributes);
  assign load_attributes_pending = (control_data[21:0] != applied_attributes);

  // In a load cycle the registered set is about to change, so the next accept is
  // taken from the incoming set instead. A set equal to the applied one then costs
  // no header cycle.
  assign accept_held = enable_q & control_valid & !(attributes_pending & !core_idle);
  assign accept_loaded = control_data[22] & !(load_attributes_pending & !core_idle);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_acknowledge <= 1'b0;
      control_valid <= 1'b0;
      enable_q <= 1'b0;
      received_attributes <= 22'd0;
      applied_attributes <= 22'd0;
      accept_q <= 1'b0;
    end else begin
      control_acknowledge <= control_request_sync;

      if (control_load) begin
        control_valid <= 1'b1;
        received_attributes <= control_data[21:0];
      end

      if (!fabric_active_sync) begin
        enable_q <= 1'b0;
      end else if (control_load) begin
        enable_q <= control_data[22];
      end

      // New attributes take effect only with nothing in flight, so every operation
      // is issued with the attributes under which its header was accepted.
      if (core_idle) begin
        applied_attributes <= received_attributes;
      end

      accept_q <= fabric_active_sync & (control_load ? accept_loaded : accept_held);
    end
  end

  assign core_accept_enable = accept_q;
  assign core_arcache = applied_attributes[3:0];
  assign core_arprot = applied_attributes[6:4];
  assign core_arqos = applied_attributes[10:7];
  assign core_awcache = applied_attributes[14:11];
  assign core_awprot = applied_attributes[17:15];
  assign core_awqos = applied_attributes[21:18];

  // EVENT COUNTERS

  logic [31:0] accepted_counter;
  logic [31:0] matched_counter;
  logic [31:0] mismatched_counter;
  logic [31:0] read_error_counter;
  logic [31:0] write_error_counter;
  logic [31:0] line_wait_counter;
  logic [31:0] set_conflict_counter;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accepted_counter <= 32'd0;
      matched_counter <= 32'd0;
      mismatched_counter <= 32'd0;
      read_error_counter <= 32'd0;
      write_error_counter <= 32'd0;
      line_wait_counter <= 32'd0;
      set_conflict_counter <= 32'd0;
    end else begin
      accepted_counter <= accepted_counter + {31'd0, event_accepted};
      matched_counter <= matched_counter + {31'd0, event_matched};
      mismatched_counter <= mismatched_counter + {31'd0, event_mismatched};
      read_error_counter <= read_error_counter + {31'd0, event_read_error};
      write_error_counter <= write_error_counter + {31'd0, event_write_error};
      line_wait_counter <= line_wait_counter + {31'd0, event_line_wait};
      set_conflict_counter <= set_conflict_counter + {31'd0, event_set_conflict};
    end
  end

  // SNAPSHOT SEND

  logic snapshot_start;
  logic snapshot_source_clk;

  assign snapshot_start = !core_reset & !snapshot_request & !snapshot_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_in_reset <= 1'b1;
      snapshot_request <= 1'b0;
    end else begin
      core_in_reset <= 1'b0;

      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_acknowledge_sync) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  cwe_clock_gate u_snapshot_source_gate (
    .clk         (clk),
    .enable      (snapshot_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_source_clk)
  );

  // Held data has no reset, for the same reason as the control set.
  always_ff @(posedge snapshot_source_clk) begin
    snapshot_data <= {enable_q, !core_idle, core_in_flight,
                      accepted_counter, matched_counter, mismatched_counter, read_error_counter,
                      write_error_counter, line_wait_counter, set_conflict_counter};
  end

  // SNAPSHOT RECEIVE

  logic                      snapshot_load;
  logic                      snapshot_clear;
  logic                      snapshot_target_clk;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_q;
  logic [1:0]                snapshot_settle_q;  // request synchronizer past its reset value
  logic                      snapshot_armed_q;   // request seen low since the fabric reset

  // The core keeps its request up through a fabric reset, with data captured when the
  // reset began. That request is acknowledged without a load, and loading starts only
  // once the synchronized request has been seen low after the reset.
  assign snapshot_load = snapshot_request_sync & !snapshot_acknowledge & snapshot_armed_q;
  assign snapshot_clear = fabric_reset;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_settle_q <= 2'd0;
      snapshot_armed_q <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
      snapshot_settle_q <= {snapshot_settle_q[0], 1'b1};
      if (snapshot_settle_q[1] & !snapshot_request_sync) begin
        snapshot_armed_q <= 1'b1;
      end
    end
  end

  cwe_clock_gate u_snapshot_target_gate (
    .clk         (hclk),
    .enable      (snapshot_load | snapshot_clear),
    .test_enable (scan_en),
    .gated_clk   (snapshot_target_clk)
  );

  // Only a fabric reset clears the copy. Through a core reset it keeps the last snapshot.
  always_ff @(posedge snapshot_target_clk) begin
    if (snapshot_clear) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= snapshot_data;
    end
  end

  assign status_enabled = snapshot_q[232];
  assign status_busy = snapshot_q[231];
  assign status_in_flight = snapshot_q[230:224];
  assign ops_accepted = snapshot_q[223:192];
  assign ops_matched = snapshot_q[191:160];
  assign ops_mismatched = snapshot_q[159:128];
  assign read_errors = snapshot_q[127:96];
  assign write_errors = snapshot_q[95:64];
  assign line_waits = snapshot_q[63:32];
  assign set_conflicts = snapshot_q[31:0];

endmodule
