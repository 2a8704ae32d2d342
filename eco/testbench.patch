Drop interrupt cases of release 1.2 in the flush run, counted in the figure drop_irq_cases

--- a/tb/trace_bench_pkg.sv
+++ b/tb/trace_bench_pkg.sv
@@ -2940,6 +2940,261 @@
       wait_bist_released("contention");
     endtask
 
+    // Count the drop interrupt cases that pass
+    int drop_cases;
+    int drop_case_errors;
+
+    function void begin_drop_case();
+      drop_case_errors = errors;
+    endfunction
+
+    function void end_drop_case(string name);
+      if (errors == drop_case_errors) begin
+        drop_cases++;
+        note($sformatf("drop interrupt: %s passed", name));
+      end
+    endfunction
+
+    // Check irq against IRQ_STATUS and an IRQ_ENABLE value
+    task check_irq(bit [2:0] enable, string what);
+      bit [31:0] status;
+      reg_set(IRQ_ENABLE, enable);
+      reg_read(IRQ_STATUS, status);
+      wait_cycles(1);
+      check(vif.irq === |(status[2:0] & enable),
+            $sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, vif.irq, status[2:0], enable));
+    endtask
+
+    // Run register reads, or a write and a read, from a chosen address phase on
+    task bus_run_at(input longint at, input bus_op_t ops[$], output bus_result_t results[$], input string what);
+      wait_until_cycle(at - 1);
+      bus_run(ops, results);
+      check(results[0].address_cycle == at, $sformatf("%s: address phase in cycle %0d, planned for %0d", what,
+                                                      results[0].address_cycle, at));
+    endtask
+
+    // Find the cycle after a drop in which a register first reads a new value
+    // Lane 0's FIFO is full, so the record offered in cycle at is dropped.
+    task drop_seen_after(bit [13:0] address, bit [31:0] mask, output int delay);
+      bus_op_t     ops[$];
+      bus_result_t results[$];
+      bit [31:0]   earlier;
+      longint      at;
+      reg_read(address, earlier);
+      at = vif.cycle + 10;
+      plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
+      for (int i = 0; i < 10; i++)
+        ops.push_back(read_op(address));
+      bus_run_at(at, ops, results, "drop interrupt edge");
+      delay = -1;
+      foreach (results[i])
+        if (delay < 0 && ((results[i].data ^ earlier) & mask) != 0)
+          delay = int'(results[i].done_cycle - at);
+    endtask
+
+    // Clear IRQ_STATUS[2] in the data phase a chosen number of cycles after a dropped record, and read it back
+    task clear_after_drop(input int delay, output bit seen);
+      bus_op_t     ops[$];
+      bus_result_t results[$];
+      longint      at;
+      at = vif.cycle + 10;
+      plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
+      ops.push_back(write_op(IRQ_STATUS, 4));
+      ops.push_back(read_op(IRQ_STATUS));
+      bus_run_at(at + delay - 1, ops, results, "drop interrupt clear");
+      seen = results[1].data[2];
+    endtask
+
+    // Check the drop interrupt behind the full buffer
+    // Every lane's FIFO is full and the packer stopped, so a record offered
+    // is dropped at once, and a disabled lane's outputs wait until the flush
+    // discards them. Bit 1 of IRQ_STATUS is held from the march at the start
+    // of the run.
+    task drop_interrupt_cases();
+      longint      earlier [4];
+      longint      later [4];
+      bit [3:0]    enables;
+      int          status_delay;
+      int          count_delay;
+      bit          seen;
+      bus_op_t     ops[$];
+      bus_result_t results[$];
+      bit [31:0]   buffer_high[$];
+      bit [31:0]   buffer_low[$];
+      int          zero_bits;
+
+      wait_plans_done();
+      for (int core = 0; core < 4; core++)
+        plan_records(core, vif.cycle + 10, 20, 1, GENERATE_BOTH_MISS);
+      wait_plans_done();
+      wait_cycles(10);
+      reg_expect(STATUS, 32'h2F, 32'h20, "drop interrupt: every lane waits for buffer room");
+
+      // Clear bit 2 with bit 1 set
+      begin_drop_case();
+      reg_expect(IRQ_STATUS, 32'h7, 32'h6, "drop interrupt: after the drops and the march");
+      reg_set(IRQ_STATUS, 4);
+      reg_expect(IRQ_STATUS, 32'h7, 32'h2, "drop interrupt: write of bit 2");
+      end_drop_case("write of bit 2 leaves bit 1");
+
+      // Drop one record in each lane alone
+      for (int lane = 0; lane < 4; lane++) begin
+        begin_drop_case();
+        reg_set(IRQ_STATUS, 4);
+        read_drops(earlier);
+        wait_cycles(10);
+        reg_expect(IRQ_STATUS, 32'h4, 32'h0, $sformatf("drop interrupt: lane %0d before its drop", lane));
+        plan_record(lane, vif.cycle + 4, generate_record(lane, GENERATE_BOTH_MISS, -1));
+        wait_plans_done();
+        wait_cycles(6);
+        reg_expect(IRQ_STATUS, 32'h4, 32'h4, $sformatf("drop interrupt: lane %0d after its drop", lane));
+        read_drops(later);
+        for (int other = 0; other < 4; other++)
+          check(later[other] == earlier[other] + (other == lane ? 1 : 0),
+                $sformatf("drop interrupt: DROP%0d went from %0d to %0d on a drop in lane %0d", other, earlier[other],
+                          later[other], lane));
+        end_drop_case($sformatf("drop in lane %0d", lane));
+      end
+
+      // Clear bit 1 with bit 2 set
+      begin_drop_case();
+      reg_set(IRQ_STATUS, 2);
+      reg_expect(IRQ_STATUS, 32'h7, 32'h4, "drop interrupt: write of bit 1");
+      end_drop_case("write of bit 1 leaves bit 2");
+
+      // Leave bit 2 on a write of 0 and on a DROP0 write, then clear it
+      begin_drop_case();
+      reg_set(IRQ_STATUS, 32'hFFFF_FFFB);
+      reg_expect(IRQ_STATUS, 32'h4, 32'h4, "drop interrupt: write with bit 2 at 0");
+      reg_set(DROP0, 0);
+      reg_expect(DROP0, 32'hFFFF_FFFF, 0, "drop interrupt: DROP0 write");
+      reg_expect(IRQ_STATUS, 32'h4, 32'h4, "drop interrupt: DROP0 write");
+      reg_set(IRQ_STATUS, 4);
+      reg_expect(IRQ_STATUS, 32'h7, 32'h0, "drop interrupt: clear");
+      end_drop_case("clear");
+
+      // Find the edge that sets the bit, which must be the one that counts the drop
+      begin_drop_case();
+      drop_seen_after(IRQ_STATUS, 32'h4, status_delay);
+      reg_set(IRQ_STATUS, 4);
+      drop_seen_after(DROP0, 32'hFFFF_FFFF, count_delay);
+      note($sformatf("drop interrupt: IRQ_STATUS[2] reads 1 %0d cycles and DROP0 counts %0d cycles after the record",
+                     status_delay, count_delay));
+      check(status_delay > 0 && status_delay == count_delay,
+            $sformatf("drop interrupt: IRQ_STATUS[2] set %0d cycles and DROP0 %0d cycles after a dropped record",
+                      status_delay, count_delay));
+      end_drop_case("set with the drop count");
+
+      // Clear in the cycle of a new drop, and in the cycle after it
+      begin_drop_case();
+      reg_set(IRQ_STATUS, 4);
+      clear_after_drop(status_delay - 1, seen);
+      check(seen, "drop interrupt: a clear in the cycle of a new drop cleared the bit");
+      clear_after_drop(status_delay, seen);
+      check(!seen, "drop interrupt: a clear in the cycle after a drop left the bit set");
+      end_drop_case("clear in the cycle of a new drop");
+
+      // Drive irq with the enable on and off
+      begin_drop_case();
+      reg_set(IRQ_STATUS, 4);
+      check_irq(3'b100, "drop interrupt: cleared");
+      plan_record(2, vif.cycle + 4, generate_record(2, GENERATE_BOTH_MISS, -1));
+      wait_plans_done();
+      wait_cycles(6);
+      reg_expect(IRQ_STATUS, 32'h7, 32'h4, "drop interrupt: drop for irq");
+      check_irq(3'b100, "drop interrupt: enabled");
+      check_irq(3'b011, "drop interrupt: disabled, the others enabled");
+      check_irq(3'b000, "drop interrupt: nothing enabled");
+      check_irq(3'b111, "drop interrupt: everything enabled");
+      reg_set(IRQ_STATUS, 4);
+      check_irq(3'b111, "drop interrupt: cleared with everything enabled");
+      reg_set(IRQ_ENABLE, 0);
+      end_drop_case("irq with the enable on and off");
+
+      // Read buffer words between reads of both drop bits, at 1 and then at 0
+      // The buffer is full and the packer stopped, so each word must read the
+      // same both times, bit 2 of each half included.
+      begin_drop_case();
+      plan_record(1, vif.cycle + 4, generate_record(1, GENERATE_BOTH_MISS, -1));
+      wait_plans_done();
+      wait_cycles(6);
+      reg_set(IRQ_ENABLE, 4);
+      for (int pass = 0; pass < 2; pass++) begin
+        ops.delete();
+        for (int place = 0; place < 16; place++) begin
+          ops.push_back(read_op(IRQ_STATUS));
+          ops.push_back(read_op(14'(8 * place + 4 * (place % 2))));
+          ops.push_back(read_op(IRQ_ENABLE));
+        end
+        bus_run(ops, results);
+        for (int place = 0; place < 16; place++) begin
+          check(results[3 * place].data[2] == !pass && results[3 * place + 2].data[2] == !pass,
+                $sformatf("drop interrupt: IRQ_STATUS %h and IRQ_ENABLE %h around buffer read %0d, pass %0d",
+                          results[3 * place].data, results[3 * place + 2].data, place, pass));
+          if (pass == 0)
+            buffer_high.push_back(results[3 * place + 1].data);
+          else
+            buffer_low.push_back(results[3 * place + 1].data);
+        end
+        if (pass == 0) begin
+          reg_set(IRQ_ENABLE, 0);
+          reg_set(IRQ_STATUS, 4);
+        end
+      end
+      zero_bits = 0;
+      foreach (buffer_low[i]) begin
+        check(buffer_high[i] == buffer_low[i], $sformatf("drop interrupt: buffer read %0d gave %h with both drop bits at 1 and %h at 0",
+                                                         i, buffer_high[i], buffer_low[i]));
+        zero_bits += !buffer_low[i][2];
+      end
+      note($sformatf("drop interrupt: %0d of %0d buffer reads have bit 2 at 0", zero_bits, buffer_low.size()));
+      check(zero_bits > 0, "drop interrupt: no buffer read with bit 2 at 0");
+      end_drop_case("buffer reads between reads of both drop bits");
+
+      // Discard the waiting records of each lane alone
+      enables = 4'b1111;
+      for (int lane = 0; lane < 4; lane++) begin
+        begin_drop_case();
+        reg_set(IRQ_STATUS, 4);
+        read_drops(earlier);
+        reg_expect(IRQ_STATUS, 32'h4, 32'h0, $sformatf("drop interrupt: lane %0d before its flush", lane));
+        enables[lane] = 0;
+        write_ctrl(enables, 1, 0);
+        wait_idle(4'(1 << lane), 500, $sformatf("drop interrupt: flush of lane %0d", lane), 0);
+        write_ctrl(enables, 0, 0);
+        reg_expect(IRQ_STATUS, 32'h4, 32'h4, $sformatf("drop interrupt: lane %0d after its flush", lane));
+        read_drops(later);
+        for (int other = 0; other < 4; other++)
+          check(other == lane ? later[other] > earlier[other] : later[other] == earlier[other],
+                $sformatf("drop interrupt: DROP%0d went from %0d to %0d on a flush of lane %0d", other, earlier[other],
+                          later[other], lane));
+        end_drop_case($sformatf("flush discard of records in lane %0d", lane));
+      end
+
+      // Discard a start restart marker alone
+      // Lane 3 is enabled for one cycle with no record offered, and the next
+      // write disables it and sets the flush. Its restart entry is the only
+      // one that it writes, and the merge discards its markers as they come,
+      // whatever room the staging ring has left.
+      begin_drop_case();
+      reg_set(IRQ_STATUS, 4);
+      read_drops(earlier);
+      reg_expect(IRQ_STATUS, 32'h4, 32'h0, "drop interrupt: lane 3 before its restart");
+      ops.push_back(write_op(CTRL, 32'h08));
+      ops.push_back(write_op(CTRL, 32'h10));
+      bus_run(ops, results);
+      wait_cycles(40);
+      reg_set(CTRL, 0);
+      reg_expect(IRQ_STATUS, 32'h4, 32'h4, "drop interrupt: lane 3's restart discarded");
+      read_drops(later);
+      note($sformatf("drop interrupt: lane 3's start markers add %0d to DROP3", later[3] - earlier[3]));
+      check(later[3] > earlier[3] && later[3] <= earlier[3] + 2,
+            $sformatf("drop interrupt: DROP3 went from %0d to %0d on the discard of its start markers", earlier[3], later[3]));
+      end_drop_case("flush discard of a marker");
+
+      $display("FIGURE drop_irq_cases %0d", drop_cases);
+    endtask
+
     // Run flush
     task run_flush();
       longint    at;
@@ -2956,8 +3211,49 @@
       int        pointer;
       int        sync;
       int        target;
+      longint    bist_cycles_seen;
+      bit [31:0] enable_values[$] = '{32'h4, 32'h2, 32'h6, 32'h1, 32'h7};
 
       start_run();
+      drop_cases = 0;
+
+      // Check the interrupt bits after reset
+      begin_drop_case();
+      reg_expect(IRQ_STATUS, 32'h7, 32'h0, "drop interrupt: reset");
+      reg_expect(IRQ_ENABLE, 32'h7, 32'h0, "drop interrupt: reset");
+      check(vif.irq === 1'b0, "drop interrupt: irq raised after reset");
+      end_drop_case("both bits after reset");
+
+      // Set both bits with the record dropped as lane 0's enable rises, then reset again
+      begin_drop_case();
+      plan_records(0, vif.cycle + 2, 12, 1, GENERATE_BOTH_MISS);
+      wait_cycles(4);
+      write_ctrl(4'b0001, 0, 0);
+      reg_set(IRQ_ENABLE, 4);
+      wait_plans_done();
+      reg_expect(IRQ_STATUS, 32'h7, 32'h4, "drop interrupt: drop at the rising enable");
+      check(vif.irq === 1'b1, "drop interrupt: irq not raised before the reset");
+      apply_reset();
+      @(negedge vif.clk);
+      check(vif.irq === 1'b0, "drop interrupt: irq raised after the reset");
+      reg_expect(IRQ_STATUS, 32'h7, 32'h0, "drop interrupt: reset with both bits set");
+      reg_expect(IRQ_ENABLE, 32'h7, 32'h0, "drop interrupt: reset with both bits set");
+      end_drop_case("both bits after a reset with both set");
+
+      // Write IRQ_ENABLE's bits
+      begin_drop_case();
+      foreach (enable_values[i]) begin
+        reg_set(IRQ_ENABLE, enable_values[i]);
+        reg_expect(IRQ_ENABLE, 32'hFFFF_FFFF, enable_values[i], "drop interrupt: IRQ_ENABLE");
+      end
+      reg_set(IRQ_ENABLE, 0);
+      end_drop_case("IRQ_ENABLE writes");
+
+      // Set IRQ_STATUS[1] with a march for the interrupt cases at the end
+      run_bist(status, bist_cycles_seen, "flush");
+      wait_bist_released("flush");
+      reg_expect(IRQ_STATUS, 32'h7, 32'h2, "flush: march done");
+
       write_ctrl(4'b1111, 0, 0);
       wait_cycles(20);
 
@@ -3114,6 +3410,8 @@
       decoder.cut_allowed = 0;
       for (int lane = 0; lane < 4; lane++)
         check(decoder.data_records[lane] > 50, $sformatf("flush freeze: lane %0d has %0d decodable records", lane, decoder.data_records[lane]));
+
+      drop_interrupt_cases();
     endtask
 
     // Run one test by name
