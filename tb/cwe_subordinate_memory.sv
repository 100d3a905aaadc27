`timescale 1ns/1ps

package cwe_subordinate_memory;
  import cwe_ref_model::*;

  typedef struct {
    logic arvalid;
    logic [5:0] arid;
    logic [47:0] araddr;
    logic [7:0] arlen;
    logic [2:0] arsize;
    logic [1:0] arburst;
    logic arlock;
    logic [3:0] arcache;
    logic [2:0] arprot;
    logic [3:0] arqos;
    logic rready;
    logic awvalid;
    logic [5:0] awid;
    logic [47:0] awaddr;
    logic [7:0] awlen;
    logic [2:0] awsize;
    logic [1:0] awburst;
    logic awlock;
    logic [3:0] awcache;
    logic [2:0] awprot;
    logic [3:0] awqos;
    logic wvalid;
    logic [511:0] wdata;
    logic [63:0] wstrb;
    logic wlast;
    logic bready;
  } manager_signals;

  typedef struct {
    bit arready;
    bit rvalid;
    bit [5:0] rid;
    bit [511:0] rdata;
    bit [1:0] rresp;
    bit rlast;
    bit awready;
    bit wready;
    bit bvalid;
    bit [5:0] bid;
    bit [1:0] bresp;
  } subordinate_signals;

  class cwe_axi_transfer;
    cwe_operation operation;
    longint due;
    longint cycle;
    bit [5:0] id;
    bit [41:0] line;
    bit [511:0] data;
    bit [63:0] strobe;
    bit [1:0] response;
  endclass

  class cwe_axi_memory;
    cwe_reference reference;
    cwe_random random;

    // SETTINGS
    int read_latency_min = 4;
    int read_latency_max = 24;
    int write_latency_min = 1;
    int write_latency_max = 12;
    // When nonzero, the last handshake of each operation (R for one that does
    // not write, B for one that does) lands exactly this many cycles after AR.
    int round_trip = 0;
    int shorten_percent = 0;
    bit reorder = 0;
    int arready_low = 0;
    int awready_low = 0;
    int wready_low = 0;
    int rvalid_gap = 0;
    int bvalid_gap = 0;
    bit hold_reads = 0;                      // no R beat offered while set
    bit hold_writes = 0;                     // no B response offered while set
    bit reads_in_order = 0;                  // R beats in AR order, each once due

    // STATE
    subordinate_signals drive_now;
    subordinate_signals drive_last;
    manager_signals last;
    bit last_valid;
    cwe_axi_transfer reads[$];
    cwe_axi_transfer address_writes[$];
    cwe_axi_transfer data_writes[$];
    cwe_axi_transfer write_responses[$];
    cwe_axi_transfer read_current;
    cwe_axi_transfer write_current;

    // STATISTICS
    longint read_to_write_max = 0;
    int read_to_write_count = 0;
    bit [3:0] read_phases_seen;
    longint phase_origin = 0;
    longint round_trip_max = 0;
    longint round_trip_min = 1 << 30;
    int round_trip_exact = 0;
    int round_trip_over = 0;
    int round_trip_total = 0;
    longint handshake_cycle = 0;

    function new(cwe_reference reference, cwe_random random);
      this.reference = reference;
      this.random = random;
      reset();
    endfunction

    function void reset();
      reads.delete();
      address_writes.delete();
      data_writes.delete();
      write_responses.delete();
      read_current = null;
      write_current = null;
      drive_now = '{default: 0};
      drive_last = '{default: 0};
      last_valid = 0;
    endfunction

    // CHECKS

    function void check_stable(manager_signals now);
      if (!last_valid)
        return;
      if (last.arvalid && !drive_last.arready)
        if (!now.arvalid || now.arid != last.arid || now.araddr != last.araddr || now.arcache != last.arcache
            || now.arprot != last.arprot || now.arqos != last.arqos)
          reference.fail("AR changed or withdrawn before its handshake");
      if (last.awvalid && !drive_last.awready)
        if (!now.awvalid || now.awid != last.awid || now.awaddr != last.awaddr || now.awcache != last.awcache
            || now.awprot != last.awprot || now.awqos != last.awqos)
          reference.fail("AW changed or withdrawn before its handshake");
      if (last.wvalid && !drive_last.wready)
        if (!now.wvalid || now.wdata != last.wdata || now.wstrb != last.wstrb || now.wlast != last.wlast)
          reference.fail("W changed or withdrawn before its handshake");
    endfunction

    function void check_beat(bit read, logic [7:0] length, logic [2:0] size, logic [1:0] burst, logic lock,
                             logic [47:0] address, logic [5:0] id);
      string channel = read ? "AR" : "AW";
      if (length !== 8'd0)
        reference.fail($sformatf("%s length %0d", channel, length));
      if (size !== 3'd6)
        reference.fail($sformatf("%s size %0d", channel, size));
      if (burst !== 2'b01)
        reference.fail($sformatf("%s burst %0d", channel, burst));
      if (lock !== 1'b0)
        reference.fail($sformatf("%s lock set", channel));
      if (address[5:0] !== 6'd0)
        reference.fail($sformatf("%s address %012h not line aligned", channel, address));
      if ($isunknown(address) || $isunknown(id))
        reference.fail($sformatf("%s address or ID unknown", channel));
    endfunction

    // SAMPLE AT THE RISING EDGE

    function void sample(longint cycle, manager_signals now);
      cwe_axi_transfer transfer;
      check_stable(now);

      // read address
      if (now.arvalid && drive_now.arready) begin
        cwe_operation operation;
        bit known;
        bit exact = 0;
        check_beat(1, now.arlen, now.arsize, now.arburst, now.arlock, now.araddr, now.arid);
        operation = reference.read_issued(now.araddr[47:6], int'(now.arid),
                                          {now.arqos, 1'b0, now.arprot, now.arcache}, cycle);
        transfer = new;
        transfer.operation = operation;
        transfer.id = now.arid;
        transfer.line = now.araddr[47:6];
        transfer.cycle = cycle;
        transfer.data = reference.read_memory(transfer.line);
        transfer.response = random.chance(30) ? 2'b01 : 2'b00;
        known = operation != null;
        if (known) begin
          if (operation.read_error) begin
            transfer.data = random.wide();
            transfer.response = operation.read_response;
          end
          exact = round_trip > 0 && !operation.writes;
        end
        transfer.due = cycle + random.range(read_latency_min, read_latency_max);
        if (exact) begin
          transfer.due = cycle + round_trip;
          if (random.chance(shorten_percent)) begin
            longint shortened = transfer.due - random.range(1, 3);
            bit taken = 0;
            foreach (reads[i])
              if (reads[i].due == shortened)
                taken = 1;
            if (!taken)
              transfer.due = shortened;
          end
        end
        if (known && operation.read_latency >= 0)
          transfer.due = cycle + operation.read_latency;
        reads.push_back(transfer);
        handshake_cycle = cycle;
      end

      // read data
      if (drive_now.rvalid && now.rready) begin
        transfer = read_current;
        read_current = null;
        if (transfer.operation != null) begin
          reference.read_returned(transfer.operation, cycle);
          if (!transfer.operation.writes)
            note_round_trip(cycle - transfer.cycle);
          read_phases_seen[(cycle - phase_origin) % 4] = 1;
        end
        handshake_cycle = cycle;
      end

      // write address and data
      if (now.awvalid && drive_now.awready) begin
        check_beat(0, now.awlen, now.awsize, now.awburst, now.awlock, now.awaddr, now.awid);
        transfer = new;
        transfer.operation = reference.write_issued(int'(now.awid), now.awaddr[47:6],
                                                    {now.awqos, 1'b0, now.awprot, now.awcache}, cycle);
        transfer.id = now.awid;
        transfer.line = now.awaddr[47:6];
        transfer.cycle = cycle;
        address_writes.push_back(transfer);
        handshake_cycle = cycle;
      end
      if (now.wvalid && drive_now.wready) begin
        if (now.wlast !== 1'b1)
          reference.fail("W without WLAST");
        transfer = new;
        transfer.data = now.wdata;
        transfer.strobe = now.wstrb;
        transfer.cycle = cycle;
        data_writes.push_back(transfer);
        handshake_cycle = cycle;
      end
      while (address_writes.size() > 0 && data_writes.size() > 0) begin
        cwe_axi_transfer address = address_writes.pop_front();
        cwe_axi_transfer data = data_writes.pop_front();
        longint both = address.cycle > data.cycle ? address.cycle : data.cycle;
        if (address.operation != null) begin
          cwe_operation operation = address.operation;
          operation.w_cycle = data.cycle;
          reference.write_received(operation, data.data, data.strobe, data.cycle);
          if (data.cycle - operation.r_cycle > read_to_write_max)
            read_to_write_max = data.cycle - operation.r_cycle;
          read_to_write_count++;
          address.response = operation.write_error ? operation.write_response : (random.chance(30) ? 2'b01 : 2'b00);
          address.due = both + random.range(write_latency_min, write_latency_max);
          if (round_trip > 0) begin
            address.due = operation.ar_cycle + round_trip;
            if (address.due <= both)
              address.due = both + 1;
          end
          if (operation.write_latency >= 0)
            address.due = both + operation.write_latency;
        end
        else
          address.due = both + 1;
        write_responses.push_back(address);
      end

      // write response
      if (drive_now.bvalid && now.bready) begin
        transfer = write_current;
        write_current = null;
        if (transfer.operation != null) begin
          reference.write_completed(transfer.operation, cycle);
          note_round_trip(cycle - transfer.operation.ar_cycle);
        end
        handshake_cycle = cycle;
      end

      last = now;
      drive_last = drive_now;
      last_valid = 1;
    endfunction

    function void note_round_trip(longint cycles);
      if (cycles > round_trip_max)
        round_trip_max = cycles;
      if (cycles < round_trip_min)
        round_trip_min = cycles;
      if (round_trip > 0 && cycles == round_trip)
        round_trip_exact++;
      if (round_trip > 0 && cycles > round_trip)
        round_trip_over++;
      round_trip_total++;
    endfunction

    // An operation that does not write goes first, because its R handshake
    // closes its round trip, then the earliest due.
    function int choose(ref cwe_axi_transfer queue[$], input longint cycle);
      int best = -1;
      int ready_count = 0;
      foreach (queue[i])
        if (queue[i].due <= cycle) begin
          ready_count++;
          if (best < 0)
            best = i;
          else if (later_final(queue[best]) && !later_final(queue[i]))
            best = i;
          else if (later_final(queue[best]) == later_final(queue[i]) && queue[i].due < queue[best].due)
            best = i;
        end
      if (reorder && ready_count > 1) begin
        int pick = random.below(ready_count);
        foreach (queue[i])
          if (queue[i].due <= cycle) begin
            if (pick == 0)
              return i;
            pick--;
          end
      end
      return best;
    endfunction

    function int oldest(ref cwe_axi_transfer queue[$], input longint cycle);
      if (queue.size() == 0)
        return -1;
      return queue[0].due <= cycle ? 0 : -1;
    endfunction

    function bit later_final(cwe_axi_transfer transfer);
      bit known = transfer.operation != null;
      if (!known)
        return 0;
      return transfer.operation.writes;
    endfunction

    // DRIVE AT THE FALLING EDGE

    // The null test is kept out of the && chain, which Verilator 5.046 miscompiles.

    function void drive(longint cycle);
      int index;
      bit read_gap = random.chance(rvalid_gap);
      bit write_gap = random.chance(bvalid_gap);
      bit idle;
      drive_now.arready = !random.chance(arready_low);
      drive_now.awready = !random.chance(awready_low);
      drive_now.wready = !random.chance(wready_low);

      idle = read_current == null;
      if (idle && !read_gap && !hold_reads) begin
        index = reads_in_order ? oldest(reads, cycle + 1) : choose(reads, cycle + 1);
        if (index >= 0) begin
          read_current = reads[index];
          reads.delete(index);
        end
      end
      drive_now.rvalid = read_current != null;
      if (read_current != null) begin
        drive_now.rid = read_current.id;
        drive_now.rdata = read_current.data;
        drive_now.rresp = read_current.response;
        drive_now.rlast = 1;
      end
      else begin
        drive_now.rid = random.next();
        drive_now.rdata = random.wide();
        drive_now.rresp = random.next();
        drive_now.rlast = random.next();
      end

      // A B response once offered stays on the pins until bready takes it.
      idle = write_current == null;
      if (idle && !write_gap && !hold_writes) begin
        index = choose(write_responses, cycle + 1);
        if (index >= 0) begin
          write_current = write_responses[index];
          write_responses.delete(index);
        end
      end
      drive_now.bvalid = write_current != null;
      drive_now.bid = random.next();
      drive_now.bresp = random.next();
      if (drive_now.bvalid) begin
        drive_now.bid = write_current.id;
        drive_now.bresp = write_current.response;
      end
    endfunction

    function int pending();
      int count = reads.size() + address_writes.size() + data_writes.size() + write_responses.size();
      if (read_current != null)
        count++;
      if (write_current != null)
        count++;
      return count;
    endfunction
  endclass

endpackage
