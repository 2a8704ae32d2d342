// Testbench runs
`timescale 1ns/1ps

package trace_bench_pkg;

  import trace_tb_pkg::*;
  import trace_model_pkg::*;
  import trace_decoder_pkg::*;

  localparam int GENERATE_WORKLOAD  = 0;
  localparam int GENERATE_BOTH_MISS = 1;
  localparam int GENERATE_PATTERN   = 2;
  localparam int GENERATE_HITS      = 3;
  localparam int EPOCH_ROUNDS       = 64;
  localparam int SEGMENT_BITS       = 8192;
  localparam int POSITION_MASK      = 'h1_FFFF;
  localparam int FILL_FIRST         = 40;
  localparam int FILL_RECORDS       = 960;
  localparam int FLUSH_OVERFLOW     = 300;

  typedef struct {
    bit        write;
    bit [13:0] address;
    bit [31:0] data;
    bit [2:0]  size;
  } bus_op_t;

  typedef struct {
    bit [31:0] data;
    bit        error;
    int        waits;
    longint    address_cycle;
    longint    done_cycle;
  } bus_result_t;

  typedef struct {
    longint word;
    int     sync;
    longint written;
    string  source;
  } sync_read_t;

  // Drive the design and check what it returns
  class trace_bench;
    virtual trace_tb_if vif;
    real                period_ns;
    longint             watchdog_cycles;

    function new(virtual trace_tb_if bus, real period);
      vif = bus;
      period_ns = period;
      watchdog_cycles = 0;
      noise = 32'h1357_9BDF;
      bus_busy = 0;
      held_index = -1;
      for (int core = 0; core < 4; core++) begin
        logs[core] = new();
        sources[core] = new(core, 8);
        drive_idle(core);
      end
      vif.hsel = 0;
      vif.htrans = 0;
      vif.hwrite = 0;
      vif.hsize = 2;
      vif.haddr = 0;
      vif.hwdata = 0;
    endfunction

    function void note(string message);
      $display("[%0d] %s", vif.cycle, message);
    endfunction

    task wait_cycles(int count);
      repeat (count)
        @(negedge vif.clk);
    endtask

    task wait_until_cycle(longint target);
      while (vif.cycle < target)
        @(negedge vif.clk);
    endtask

    // Hold the trace port state
    int           workload_address_percent = 60;
    int           workload_value_percent = 60;
    sent_record_t plan [4][$];
    core_log      logs [4];
    core_source   sources [4];
    bit           enable_value [4];
    longint       enable_unsure_until [4];
    longint       last_planned [4];
    bit [31:0]    noise;

    // Drive unused trace pins with noise
    function bit [31:0] next_noise();
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      return noise;
    endfunction

    function void drive_idle(int core);
      vif.trace_valid[core] = 0;
      vif.trace_pc[core] = next_noise();
      vif.trace_addr[core] = next_noise();
      vif.trace_data[core] = next_noise();
      vif.trace_size[core] = 2'(next_noise());
      vif.trace_write[core] = next_noise() >> 31;
    endfunction

    // Present planned records in their cycles
    task drive_traces();
      sent_record_t record;
      forever begin
        @(negedge vif.clk);
        for (int core = 0; core < 4; core++) begin
          drive_idle(core);
          while (plan[core].size() > 0 && vif.rst_n === 1'b1 && plan[core][0].cycle < vif.cycle) begin
            fail($sformatf("bench: record for core %0d planned in past cycle %0d", core, plan[core][0].cycle));
            void'(plan[core].pop_front());
          end
          if (plan[core].size() > 0 && plan[core][0].cycle == vif.cycle) begin
            record = plan[core].pop_front();
            vif.trace_valid[core] = 1;
            vif.trace_pc[core] = record.pc;
            vif.trace_addr[core] = record.address;
            vif.trace_data[core] = record.value;
            vif.trace_size[core] = record.size;
            vif.trace_write[core] = record.write;
            if (vif.rst_n === 1'b1 && vif.cycle >= 0) begin
              if (record.size == 3)
                record.status = IGNORED;
              else if (vif.cycle <= enable_unsure_until[core])
                record.status = UNSURE;
              else
                record.status = enable_value[core] ? COUNTED : IGNORED;
              record.decoded = 0;
              logs[core].add(record);
            end
          end
        end
      end
    endtask

    // Plan records
    function sent_record_t generate_record(int core, int kind, int choice);
      case (kind)
        GENERATE_BOTH_MISS: return sources[core].both_miss();
        GENERATE_PATTERN: return sources[core].patterned(choice >= 0 ? choice : sources[core].pick(0));
        GENERATE_HITS: return sources[core].workload(100, 100);
        default: return sources[core].workload(workload_address_percent, workload_value_percent);
      endcase
    endfunction

    function void plan_record(int core, longint at, sent_record_t record);
      if (at <= last_planned[core])
        fail($sformatf("bench: core %0d planned out of order at cycle %0d", core, at));
      record.cycle = at;
      plan[core].push_back(record);
      last_planned[core] = at;
    endfunction

    function void plan_records(int core, longint first, int count, int spacing, int kind,
                                         int choice = -1);
      for (int i = 0; i < count; i++)
        plan_record(core, first + longint'(i) * spacing, generate_record(core, kind, choice));
    endfunction

    function void plan_ignored(int core, longint at);
      sent_record_t record;
      record = sources[core].both_miss();
      record.size = 3;
      plan_record(core, at, record);
    endfunction

    task wait_plans_done();
      while (plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() > 0)
        @(negedge vif.clk);
    endtask

    // Track what the lanes count
    function void track_enable(int lane, bit value, longint first_unsure, longint last_unsure);
      logs[lane].mark_unsure(first_unsure, vif.cycle);
      enable_unsure_until[lane] = last_unsure;
      enable_value[lane] = value;
    endfunction

    // Count buffer reads and waits
    bit bus_busy;
    int buffer_reads;
    int buffer_reads_waited;
    int buffer_most_waits;

    function bus_op_t read_op(bit [13:0] address);
      bus_op_t op;
      op.write = 0;
      op.address = address;
      op.data = 0;
      op.size = 2;
      return op;
    endfunction

    function bus_op_t write_op(bit [13:0] address, bit [31:0] data, bit [2:0] size = 2);
      bus_op_t op;
      op.write = 1;
      op.address = address;
      op.data = data;
      op.size = size;
      return op;
    endfunction

    // Check the response timing of one transfer
    function void check_response(bus_op_t op, bus_result_t result, bit allow_error);
      if (result.error) begin
        check(allow_error, $sformatf("bus: unexpected ERROR on %s of %h", op.write ? "write" : "read", op.address));
        check(result.waits == 1, $sformatf("bus: ERROR response to %h took %0d cycles", op.address, result.waits + 1));
      end else if (op.address < 14'h2000 && !op.write) begin
        buffer_reads++;
        if (result.waits > 2)
          buffer_reads_waited++;
        if (result.waits > buffer_most_waits)
          buffer_most_waits = result.waits;
        check(result.waits >= 2 && result.waits <= 4,
              $sformatf("bus: buffer read of %h had %0d wait states", op.address, result.waits));
      end else begin
        check(result.waits == 0,
              $sformatf("bus: register access to %h had %0d wait states", op.address, result.waits));
      end
    endfunction

    // Run transfers back to back
    // Inputs change at the falling edge and outputs are sampled a quarter
    // period later. After the first cycle of an ERROR response the transfer
    // waiting in its address phase is cancelled and issued again.
    task bus_run(input bus_op_t ops[$], output bus_result_t results[$], input bit allow_error = 0);
      int          count;
      int          next_op;
      int          address_op;
      int          data_op;
      bit          ready_before;
      bit          error_first;
      bit          cancel;
      bit          reset_seen;
      bus_result_t blank;

      while (bus_busy)
        @(negedge vif.clk);
      bus_busy = 1;
      count = ops.size();
      blank = '{default: 0};
      results.delete();
      for (int i = 0; i < count; i++)
        results.push_back(blank);
      next_op = 0;
      address_op = -1;
      data_op = -1;
      ready_before = 1;
      error_first = 0;
      reset_seen = 0;
      while (next_op < count || address_op >= 0 || data_op >= 0) begin
        @(negedge vif.clk);
        cancel = error_first;
        error_first = 0;
        if (ready_before) begin
          data_op = address_op;
          address_op = -1;
          if (next_op < count && !cancel) begin
            address_op = next_op;
            next_op++;
            results[address_op].address_cycle = vif.cycle;
          end
        end else if (cancel && address_op >= 0) begin
          next_op = address_op;
          address_op = -1;
        end

        if (address_op >= 0) begin
          vif.hsel = 1;
          vif.htrans = 2'b10;
          vif.hwrite = ops[address_op].write;
          vif.hsize = ops[address_op].size;
          vif.haddr = ops[address_op].address;
        end else begin
          vif.hsel = 0;
          vif.htrans = 2'b00;
        end
        if (data_op >= 0 && ops[data_op].write)
          vif.hwdata = ops[data_op].data;

        #(period_ns / 4.0);
        if (vif.rst_n !== 1'b1)
          reset_seen = 1;
        if (data_op >= 0) begin
          if (vif.hreadyout !== 1'b1) begin
            results[data_op].waits++;
            if (vif.hresp === 1'b1)
              error_first = 1;
            check(results[data_op].waits <= 16, $sformatf("bus: transfer to %h never completes", ops[data_op].address));
          end else begin
            results[data_op].data = vif.hrdata;
            results[data_op].error = (vif.hresp === 1'b1);
            results[data_op].done_cycle = vif.cycle;
            if (!reset_seen)
              check_response(ops[data_op], results[data_op], allow_error);
            data_op = -1;
          end
        end else if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0) begin
          fail($sformatf("bus: hreadyout %b hresp %b outside a data phase", vif.hreadyout, vif.hresp));
        end
        ready_before = (vif.hreadyout === 1'b1);
      end
      vif.hsel = 0;
      vif.htrans = 2'b00;
      bus_busy = 0;
    endtask

    task reg_write(bit [13:0] address, bit [31:0] data, output longint done);
      bus_op_t     ops[$];
      bus_result_t results[$];
      ops.push_back(write_op(address, data));
      bus_run(ops, results);
      done = results[0].done_cycle;
    endtask

    task reg_set(bit [13:0] address, bit [31:0] data);
      longint done;
      reg_write(address, data, done);
    endtask

    task reg_read(bit [13:0] address, output bit [31:0] data);
      bus_op_t     ops[$];
      bus_result_t results[$];
      ops.push_back(read_op(address));
      bus_run(ops, results);
      data = results[0].data;
    endtask

    task reg_expect(bit [13:0] address, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(address, data);
      check((data & mask) == (expected & mask),
            $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    task expect_error(bus_op_t op, string what);
      bus_op_t     ops[$];
      bus_result_t results[$];
      ops.push_back(op);
      bus_run(ops, results, 1);
      check(results[0].error, $sformatf("%s: no ERROR response", what));
    endtask

    // Read buffer words
    task read_words(input int first, input int count, inout bit [63:0] words[$]);
      bus_op_t     ops[$];
      bus_result_t results[$];
      int          place;
      for (int i = 0; i < count; i++) begin
        place = (first + i) % 1024;
        ops.push_back(read_op(14'(8 * place)));
        ops.push_back(read_op(14'(8 * place + 4)));
      end
      bus_run(ops, results);
      for (int i = 0; i < count; i++)
        words.push_back({results[2 * i + 1].data, results[2 * i].data});
    endtask

    // Follow the lane enables written to CTRL
    bit [3:0] ctrl_enables;

    // Write CTRL and follow the enables
    // Records within a few cycles of the write may be counted either way.
    // Lanes set in held are kept low by BIST or the flush, and the caller
    // follows them itself.
    task write_ctrl(bit [3:0] enables, bit flush, bit wrap, bit [3:0] held = 4'b0000);
      longint done;
      reg_write(CTRL, {26'h0, wrap, flush, enables}, done);
      for (int lane = 0; lane < 4; lane++)
        if (enables[lane] != ctrl_enables[lane] && !held[lane]) begin
          track_enable(lane, enables[lane], done - 1, done + 4);
          if (enables[lane])
            start_times[lane].push_back(done + 2);
        end
      ctrl_enables = enables;
    endtask

    // Expect a start restart at its own time
    // The enable reaches the lane in the cycle after the write's data phase,
    // and the restart written in that slot carries the next cycle. A caller
    // whose lane has a full FIFO at the rise removes the entry.
    longint start_times [4][$];

    task check_start_times(string what);
      longint restarts[$];
      bit     found;
      for (int lane = 0; lane < 4; lane++)
        foreach (start_times[lane][i]) begin
          decoder.restart_cycles(lane, restarts);
          found = 0;
          foreach (restarts[k])
            if (restarts[k] == start_times[lane][i])
              found = 1;
          check(found, $sformatf("%s: lane %0d has no restart marker at trace time %0d, one cycle after its enable reached it",
                                 what, lane, start_times[lane][i]));
        end
    endtask

    task read_status(output bit [31:0] status);
      reg_read(STATUS, status);
    endtask

    // Wait until lanes and packer are empty
    task wait_idle(bit [3:0] lanes, int limit, string what, bit packer = 1);
      bit [31:0] status;
      longint    start;
      start = vif.cycle;
      forever begin
        read_status(status);
        if ((status[3:0] & lanes) == lanes && (status[4] || !packer))
          break;
        if (vif.cycle - start > limit) begin
          fail($sformatf("%s: lanes %b and packer not idle after %0d cycles (STATUS %h)", what, lanes, limit, status));
          break;
        end
        wait_cycles(4);
      end
    endtask

    task read_drops(output longint drops [4]);
      bit [31:0] data;
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(DROP0 + 14'(4 * lane), data);
        drops[lane] = data;
      end
    endtask

    // Collect the stream in queue mode
    bit [63:0] stream[$];
    int        stream_pointer;
    longint    stream_end;
    bit        drain_running;
    bit        drain_stop;
    int        held_index;
    bit [63:0] held_word;
    int        held_bits;

    // Move full words out of the buffer
    task drain_step(int most);
      bit [31:0] pointer;
      int        written;
      int        count;
      reg_read(WR_PTR, pointer);
      written = int'(pointer[10:0]);
      count = (written - stream_pointer + 2048) % 2048;
      check(count <= 1024, $sformatf("drain: WR_PTR %0d is %0d words ahead of RD_PTR %0d", written, count, stream_pointer));
      if (count > most)
        count = most;
      if (count == 0)
        return;
      read_words(stream_pointer, count, stream);
      check_held_word();
      stream_pointer = (stream_pointer + count) % 2048;
      reg_set(RD_PTR, stream_pointer);
    endtask

    // Read every full word
    task drain_all();
      bit [31:0] pointer;
      forever begin
        drain_step(1024);
        reg_read(WR_PTR, pointer);
        if (pointer[10:0] == stream_pointer)
          break;
      end
    endtask

    // Read the buffer out before a march
    // The march overwrites every buffer word, and the packer must restore the
    // bits of the partial word with its next write to it, so the bits read
    // now are compared when that word is read again.
    task hold_partial_word(string what);
      bit [31:0] pointer;
      bit [63:0] last[$];
      drain_all();
      reg_read(WR_PTR, pointer);
      held_index = -1;
      if (pointer[21:16] == 0)
        return;
      read_words(stream_pointer, 1, last);
      held_word = last[0];
      held_bits = pointer[21:16];
      held_index = stream.size();
      note($sformatf("%s: %0d bits of word %0d read before the march", what, held_bits, stream_pointer));
    endtask

    function void check_held_word();
      bit [63:0] mask;
      if (held_index < 0 || stream.size() <= held_index)
        return;
      mask = (64'h1 << held_bits) - 1;
      check((stream[held_index] & mask) == (held_word & mask),
            $sformatf("buffer: the first %0d bits of a partial word were not restored after the march", held_bits));
      held_index = -1;
    endfunction

    task drain_loop();
      drain_running = 1;
      while (!drain_stop) begin
        drain_step(24);
        wait_cycles(8);
      end
      drain_running = 0;
    endtask

    task start_draining();
      drain_stop = 0;
      fork
        drain_loop();
      join_none
      wait_cycles(1);
    endtask

    task stop_draining();
      drain_stop = 1;
      while (drain_running)
        @(negedge vif.clk);
    endtask

    // Read the last words and the partial word
    task finish_stream(bit [3:0] lanes, string what);
      bit [31:0] status;
      bit [31:0] pointer;
      int        read_position;
      int        sync;
      bit [63:0] last[$];
      longint    start;
      wait_plans_done();
      start = vif.cycle;
      forever begin
        drain_step(256);
        read_status(status);
        if ((status[3:0] & lanes) == lanes && status[4]) begin
          reg_read(WR_PTR, pointer);
          if (pointer[10:0] == stream_pointer)
            break;
        end
        if (vif.cycle - start > 40000) begin
          fail($sformatf("%s: lanes %b and packer not idle after 40000 cycles (STATUS %h)", what, lanes, status));
          break;
        end
      end
      read_pointer(read_position, sync, what);
      check(read_position == stream_pointer, $sformatf("%s: RD_PTR %0d, expected %0d", what, read_position, stream_pointer));
      stream_end = longint'(stream.size()) * 64 + pointer[21:16];
      keep_queue_sync(stream.size(), sync, stream_end);
      if (pointer[21:16] != 0) begin
        read_words(stream_pointer, 1, last);
        stream.push_back(last[0]);
        check_held_word();
      end
      note($sformatf("%s: stream of %0d bits read", what, stream_end));
    endtask

    // Start a run from reset
    stream_decoder decoder;

    task apply_reset();
      vif.rst_n = 0;
      repeat (4)
        @(negedge vif.clk);
      checks_armed = 1;
      for (int core = 0; core < 4; core++) begin
        plan[core].delete();
        logs[core].clear();
        enable_value[core] = 0;
        enable_unsure_until[core] = -1;
        last_planned[core] = -1;
        sources[core].restart();
      end
      ctrl_enables = 0;
      stream.delete();
      stream_pointer = 0;
      held_index = -1;
      queue_syncs.delete();
      forget_segments();
      for (int lane = 0; lane < 4; lane++)
        start_times[lane].delete();
      vif.rst_n = 1;
    endtask

    task start_run(int pc_count = 8);
      for (int core = 0; core < 4; core++) begin
        logs[core] = new();
        sources[core] = new(core, pc_count);
      end
      decoder = new();
      for (int lane = 0; lane < 4; lane++)
        decoder.logs[lane] = logs[lane];
      apply_reset();
      @(negedge vif.clk);
    endtask

    // Decode the queue-mode stream from reset
    task decode_stream(string what);
      decoder.expect_complete = 1;
      decoder.decode(stream, 0, stream_end);
      decoder.report(what);
      check_queue_syncs(what);
      check_start_times(what);
    endtask

    // Check the SYNC values read in queue mode
    // The stream from reset gives every item's position. A read is checked
    // when WR_PTR was two words or more past its decode segment's start,
    // from which on the interface defines the offset.
    sync_read_t queue_syncs[$];

    function void check_queue_syncs(string what);
      longint segment_start;
      int     offset;
      int     checked;
      checked = 0;
      foreach (queue_syncs[i]) begin
        segment_start = (queue_syncs[i].word + 127) / 128 * 8192;
        offset = decoder.first_item(segment_start);
        if (offset < 0 || segment_start + 128 > queue_syncs[i].written)
          continue;
        checked++;
        check(queue_syncs[i].sync == offset,
              $sformatf("%s: %s gives SYNC %0d for the segment at word %0d, whose first item starts at bit %0d", what,
                        queue_syncs[i].source, queue_syncs[i].sync, segment_start / 64, offset));
      end
      if (queue_syncs.size() > 0)
        note($sformatf("%s: %0d of %0d SYNC reads in queue mode checked", what, checked, queue_syncs.size()));
    endfunction

    // Compare drop counters with the markers
    task check_drops(bit [3:0] lanes, string what);
      longint drops [4];
      int     sure;
      int     unsure;
      longint marked;
      read_drops(drops);
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane])
          continue;
        decoder.tail_missing(lane, sure, unsure);
        marked = decoder.tail_marked(lane);
        check(drops[lane] + marked >= decoder.drops_seen[lane] + sure && drops[lane] + marked <= decoder.drops_seen[lane] + sure + unsure,
              $sformatf("%s: DROP%0d is %0d, markers count %0d (%0d after the last record) and %0d records (%0d unsure) are missing at the end",
                        what, lane, drops[lane], decoder.drops_seen[lane], marked, sure, unsure));
      end
    endtask

    // Run the BIST and return its status
    task run_bist(output bit [31:0] status, output longint cycles_seen, input string what);
      longint start;
      longint limit;
      reg_write(BIST_CTRL, 1, start);
      limit = start + 8000;
      forever begin
        reg_read(BIST_STATUS, status);
        if (status[16])
          break;
        if (vif.cycle > limit) begin
          fail($sformatf("%s: BIST not done after 8000 cycles (BIST_STATUS %h)", what, status));
          break;
        end
        check(status[18] && !status[17], $sformatf("%s: BIST_STATUS %h while the march runs", what, status));
        wait_cycles(16);
      end
      cycles_seen = vif.cycle - start;
    endtask

    // Wait for the macros to return from BIST
    task wait_bist_released(string what);
      bit [31:0] status;
      longint    start;
      start = vif.cycle;
      forever begin
        read_status(status);
        if (!status[6])
          break;
        if (vif.cycle - start > 100) begin
          fail($sformatf("%s: BIST still owns the macros after done", what));
          break;
        end
      end
    endtask

    // Run workload
    // The aim is set above 60% because the restart at every new segment
    // clears the tables, and the coded hits are checked in the window.
    task run_workload();
      longint   first;
      int       window;
      longint   drops [4];
      longint   dropped;
      longint   regular_dropped;
      int       offered;
      bit [63:0] words[$];
      longint   last_bit;
      real      rate;
      int       hits;
      int       fields;
      int       address_percent;
      int       value_percent;
      int       segments;
      int       burst_cycles;

      start_run(4);
      workload_address_percent = 70;
      workload_value_percent = 75;
      for (int core = 0; core < 4; core++)
        sources[core].fix_addresses(2);
      write_ctrl(4'b1111, 0, 1);
      wait_cycles(20);
      first = vif.cycle + 10;
      window = 10000;
      for (int core = 0; core < 4; core++)
        plan_records(core, first + core % 2, window / 2, 2, GENERATE_WORKLOAD);
      note($sformatf("workload: %0d cycles of traffic from cycle %0d", window, first));
      wait_until_cycle(first);
      $display("FIGURE traffic_start_ns %0d", longint'($realtime));
      wait_plans_done();
      $display("FIGURE traffic_end_ns %0d", longint'($realtime));
      wait_idle(4'b1111, 2000, "workload");

      read_drops(drops);
      regular_dropped = drops[0] + drops[1] + drops[2] + drops[3];
      offered = 0;
      for (int core = 0; core < 4; core++)
        offered += logs[core].count_status(COUNTED, first, first + window - 1);
      check(offered == 2 * window, $sformatf("workload: %0d records counted, expected %0d", offered, 2 * window));
      rate = real'(offered - regular_dropped) / real'(window);
      $display("FIGURE accesses_per_cycle %0.3f", rate);
      check(rate >= 2.0, $sformatf("workload: %0.3f accesses a cycle", rate));

      decode_window(words, last_bit, "workload", 4'b1111, 1);
      segments = int'((last_bit + 8191) / 8192);
      for (int lane = 0; lane < 4; lane++) begin
        check(decoder.restarts[lane] >= segments - 1 && decoder.restarts[lane] <= segments + 1,
              $sformatf("workload: lane %0d has %0d restart markers in a window of %0d segments",
                        lane, decoder.restarts[lane], segments));
        check(decoder.data_records[lane] > 100, $sformatf("workload: lane %0d has only %0d decodable records", lane, decoder.data_records[lane]));
      end
      hits = decoder.address_codes[0] + decoder.address_codes[1];
      fields = hits + decoder.address_codes[2];
      address_percent = 100 * hits / fields;
      value_percent = 100 * (fields - decoder.value_codes[3]) / fields;
      note($sformatf("workload: address hits %0d%%, value hits %0d%% in the window", address_percent, value_percent));
      check(address_percent >= 55 && value_percent >= 55,
            $sformatf("workload: only %0d%% address and %0d%% value hits coded", address_percent, value_percent));

      // Offer bursts of 16 records on consecutive cycles
      // Each core idles 16 cycles between bursts and starts 8 cycles after
      // the core before it, so two records arrive in every cycle, and
      // several of them meet each lane_restart pulse.
      forget_segments();
      workload_address_percent = 60;
      workload_value_percent = 60;
      burst_cycles = 4096;
      first = vif.cycle + 10;
      for (int step = 0; step < burst_cycles; step++)
        for (int core = 0; core < 4; core++)
          if ((step + 8 * core) % 32 < 16)
            plan_record(core, first + step, generate_record(core, GENERATE_WORKLOAD, -1));
      note($sformatf("workload: %0d cycles of bursts from cycle %0d", burst_cycles, first));
      wait_plans_done();
      wait_idle(4'b1111, 2000, "workload bursts");

      read_drops(drops);
      dropped = drops[0] + drops[1] + drops[2] + drops[3];
      offered = 0;
      for (int core = 0; core < 4; core++)
        offered += logs[core].count_status(COUNTED, first, first + burst_cycles - 1);
      check(offered == 2 * burst_cycles, $sformatf("workload bursts: %0d records counted, expected %0d", offered, 2 * burst_cycles));
      $display("FIGURE dropped %0d", dropped);
      check(regular_dropped == 0, $sformatf("workload: %0d records dropped", regular_dropped));
      check(dropped == regular_dropped, $sformatf("workload bursts: %0d records dropped (DROP0 to DROP3 %0d/%0d/%0d/%0d)",
                                                  dropped - regular_dropped, drops[0], drops[1], drops[2], drops[3]));

      decode_window(words, last_bit, "workload bursts", 4'b1111, 1);
      for (int lane = 0; lane < 4; lane++)
        check(decoder.data_records[lane] > 100, $sformatf("workload bursts: lane %0d has only %0d decodable records",
                                                          lane, decoder.data_records[lane]));
      check(pulse_groups >= 5 && pulse_carried > 0 && pulse_alone > 0,
            $sformatf("workload bursts: %0d pulses, %0d restarts carried by a record, %0d on their own", pulse_groups,
                      pulse_carried, pulse_alone));
    endtask

    // Read RD_PTR with the SYNC of its decode segment, then SYNC itself
    int sync_register;

    task read_pointer(output int pointer, output int sync, input string what);
      bus_op_t     ops[$];
      bus_result_t results[$];
      ops.push_back(read_op(RD_PTR));
      ops.push_back(read_op(SYNC));
      bus_run(ops, results);
      pointer = int'(results[0].data[10:0]);
      sync = int'(results[0].data[23:16]);
      sync_register = int'(results[1].data[7:0]);
      check_sync(pointer, sync, what, "RD_PTR");
      check_sync(pointer, sync_register, what, "SYNC");
    endtask

    // Keep both SYNC values of a queue-mode read for the stream check
    function void keep_queue_sync(longint word, int sync, longint written);
      queue_syncs.push_back('{word, sync, written, "RD_PTR"});
      queue_syncs.push_back('{word, sync_register, written, "SYNC"});
    endfunction

    function int decode_word(int pointer);
      return ((pointer + 127) / 128 * 128) % 2048;
    endfunction

    // Compare SYNC with the first item that the decoder found
    // Entries are kept by segment of the 11-bit pointer space and hold the
    // offset of the first item of that segment in a decoded window. A run
    // forgets them when new traffic may reuse the segment numbers.
    int segment_first [16];

    function void forget_segments();
      foreach (segment_first[i])
        segment_first[i] = -1;
    endfunction

    function void check_sync(int pointer, int sync, string what, string source);
      int segment;
      segment = decode_word(pointer) / 128 % 16;
      if (segment_first[segment] >= 0)
        check(sync == segment_first[segment],
              $sformatf("%s: %s gives SYNC %0d with RD_PTR %0d, but the first item of segment %0d starts at bit %0d",
                        what, source, sync, pointer, segment, segment_first[segment]));
    endfunction

    function void learn_segments(int start_word, longint last_bit);
      for (int k = 0; k <= 8 && longint'(k) * 8192 < last_bit; k++)
        segment_first[(start_word / 128 + k) % 16] = decoder.first_item(longint'(k) * 8192);
    endfunction

    // Read the wrap-mode window
    int window_pointer;
    int window_start;

    task read_window(output bit [63:0] words[$], output longint first_bit, output longint last_bit,
                               input string what);
      bit [31:0] write_pointer;
      int        sync;
      int        fill;
      int        count;
      read_pointer(window_pointer, sync, what);
      check(sync_register == sync, $sformatf("%s: SYNC reads %0d, RD_PTR gives %0d", what, sync_register, sync));
      reg_read(WR_PTR, write_pointer);
      window_start = decode_word(window_pointer);
      fill = (int'(write_pointer[10:0]) - window_pointer + 2048) % 2048;
      count = (int'(write_pointer[10:0]) - window_start + 2048) % 2048;
      note($sformatf("%s: window RD_PTR %0d, WR_PTR %0d + %0d bits, SYNC %0d", what, window_pointer,
                     write_pointer[10:0], write_pointer[21:16], sync));
      check(fill <= 1024, $sformatf("%s: fill level %0d above 1024", what, fill));
      if (window_pointer != 0) begin
        check(window_pointer % 128 == 0, $sformatf("%s: RD_PTR %0d not at a segment start", what, window_pointer));
        check(fill >= 896, $sformatf("%s: only %0d words kept after RD_PTR moved", what, fill));
      end
      words.delete();
      read_words(window_start, count + (write_pointer[21:16] != 0 ? 1 : 0), words);
      first_bit = sync;
      last_bit = longint'(count) * 64 + write_pointer[21:16];
    endtask

    // Decode the window and check SYNC and the restart times in it
    // With walk set the lanes must be idle, since RD_PTR is moved onto each
    // later segment of the window, a little before its start or onto it,
    // and must then read that segment's SYNC. It is put back afterwards.
    task decode_window(output bit [63:0] words[$], output longint last_bit, input string what,
                       input bit [3:0] lanes, input bit walk);
      longint first_bit;
      int     groups;
      int     carried;
      int     alone;
      int     target;
      int     pointer;
      int     sync;

      read_window(words, first_bit, last_bit, what);
      for (int lane = 0; lane < 4; lane++)
        logs[lane].clear_decoded();
      decoder.expect_complete = 0;
      decoder.decode(words, first_bit, last_bit);
      decoder.report(what);
      learn_segments(window_start, last_bit);
      decoder.check_pulses(what, lanes, groups, carried, alone);
      pulse_groups = groups;
      pulse_carried = carried;
      pulse_alone = alone;
      note($sformatf("%s: %0d restart pulses, %0d restarts carried by a record, %0d written on their own",
                     what, groups, carried, alone));
      if (!walk)
        return;
      for (int k = 1; k < 8 && longint'(k) * 8192 + 128 <= last_bit; k++) begin
        target = (window_start + 128 * k - (k % 2 ? 37 : 0)) % 2048;
        reg_set(RD_PTR, target);
        read_pointer(pointer, sync, what);
        check(pointer == target, $sformatf("%s: RD_PTR reads %0d after writing %0d", what, pointer, target));
      end
      reg_set(RD_PTR, window_pointer);
      note($sformatf("%s: SYNC checked for the later segments of the window", what));
    endtask

    int pulse_groups;
    int pulse_carried;
    int pulse_alone;

    int spacing_list[$] = '{2, 3, 15, 16, 17, 100, 255, 256, 257, 1000, 4000, 2, 7, 300};

    // Run latency
    // Each probe sends one record and reads the buffer word of its last bit
    // once, after a chosen delay. The first delay that finds the bit bounds
    // the latency from above, and the delay before it bounds it from below.
    task run_latency();
      bit [31:0]    pointer;
      longint       end_bit;
      int           count;
      int           upper;
      int           lower;
      int           round_upper;
      int           round_lower;
      bit           seen;
      int           found;
      longint       at;
      core_source   same;
      longint       drops [4];
      int           sure;
      int           unsure;
      int           sweep_latency;
      int           restart_latency;
      int           plain_latency;
      int           drop_latency;
      int           gap_latency;
      int           restart_limit;
      int           drop_limit;
      int           gap_limit;
      longint       fill_last;
      longint       free_slot;
      int           release_delay;

      restart_limit = bound_plusarg("latency_restart_limit", 13);
      drop_limit = bound_plusarg("latency_long_drop_limit", 38);
      gap_limit = bound_plusarg("latency_long_gap_limit", 12);
      start_run();
      write_ctrl(4'b0001, 0, 0);
      wait_cycles(20);
      upper = 0;
      lower = 0;
      for (int round = 0; round < 6; round++) begin
        round_upper = -1;
        round_lower = 0;
        for (int delay = 5; delay <= 24 && round_upper < 0; delay++) begin
          probe_latency(delay, seen, found);
          if (seen)
            round_upper = found;
          else
            round_lower = delay;
        end
        check(round_upper >= 0, "latency: record never found in the buffer");
        note($sformatf("latency: round %0d between %0d and %0d cycles", round, round_lower, round_upper));
        if (round_upper > upper)
          upper = round_upper;
        if (round_lower > lower)
          lower = round_lower;
      end
      note($sformatf("latency: buffer reads bound the slowest round from %0d to %0d cycles", lower, upper));
      check(upper <= 12, $sformatf("latency: buffer reads give up to %0d cycles from trace port to buffer write", upper));

      // Time records at every bit offset
      latency_sweep(sweep_latency);
      $display("FIGURE latency_cycles %0d", sweep_latency);
      check(sweep_latency >= 0 && sweep_latency <= 12,
            $sformatf("latency: %0d cycles from trace port to buffer write without contention", sweep_latency));

      // End the stream exactly on a word boundary
      // One 85-bit item and n 75-bit items fill the partial word when
      // 85 + 75 n is the number of bits it lacks, modulo 64.
      reg_read(WR_PTR, pointer);
      end_bit = longint'(pointer[10:0]) * 64 + pointer[21:16];
      count = (35 * ((64 - int'(pointer[21:16]) - 21 + 128) % 64)) % 64;
      at = last_planned[0] + 100;
      plan_record(0, at, sources[0].both_miss());
      for (int i = 1; i <= count; i++)
        plan_record(0, at + 2 * i, sources[0].both_miss());
      wait_plans_done();
      wait_idle(4'b0001, 500, "latency");
      end_bit += 85 + 75 * count;
      reg_expect(WR_PTR, 32'h003F_07FF, 32'(end_bit / 64), "latency: WR_PTR on a word boundary");
      drain_step(1024);

      // Send back-to-back accesses with equal indices
      same = sources[0];
      same.pcs[1] = same.pcs[0] ^ 32'h0000_0404;
      at = vif.cycle + 10;
      for (int i = 0; i < 240; i++)
        plan_record(0, at + 2 * i, generate_record(0, GENERATE_PATTERN, 0));
      at += 480 + 20;
      for (int i = 0; i < 240; i++)
        plan_record(0, at + 2 * i, generate_record(0, GENERATE_PATTERN, i % 2));
      at += 480 + 20;
      for (int i = 0; i < 200; i++)
        plan_record(0, at + 2 * i, generate_record(0, GENERATE_PATTERN, random_below(3)));
      at += 400 + 20;

      // Step values so that the difference table index repeats
      for (int i = 0; i < 60; i++)
        plan_record(0, at + 2 * i, sources[0].stepped(2, 32'h0000_0123));
      at += 120 + 20;
      for (int i = 0; i < 60; i++)
        plan_record(0, at + 2 * i, sources[0].stepped(2, (i % 2) ? 32'h0000_0123 : 32'h0000_0022));
      at += 120 + 20;

      // Cover every delta code and some ignored records
      foreach (spacing_list[i]) begin
        at += spacing_list[i];
        plan_record(0, at, generate_record(0, GENERATE_PATTERN, -1));
        if (spacing_list[i] > 3)
          plan_ignored(0, at + 1);
      end
      wait_plans_done();
      wait_idle(4'b0001, 2000, "latency");
      finish_stream(4'b0001, "latency");
      decode_stream("latency");

      read_drops(drops);
      check(drops[0] == 0, $sformatf("latency: DROP0 is %0d", drops[0]));
      decoder.tail_missing(0, sure, unsure);
      check(sure == 0, $sformatf("latency: %0d records missing at the end", sure));
      check(logs[0].count_decoded() == logs[0].count_status(COUNTED, 0, vif.cycle),
            "latency: not every counted record was decoded");
      for (int code = 0; code < 3; code++)
        check(decoder.same_index_address[code] > 0,
              $sformatf("latency: no back-to-back equal-index record with address code %0d", code));
      for (int code = 0; code < 4; code++)
        check(decoder.same_index_value[code] > 0,
              $sformatf("latency: no back-to-back equal-index record with value code %0d", code));
      for (int code = 1; code < 3; code++)
        check(decoder.same_history_value[code] > 0,
              $sformatf("latency: no back-to-back equal-history record with value code %0d", code));
      for (int code = 0; code < 4; code++)
        check(decoder.delta_codes[code] > 0, $sformatf("latency: delta code %0d never used", code));
      note($sformatf("latency: equal-index address codes %0d/%0d/%0d, value codes %0d/%0d/%0d/%0d, equal-history DFCM %0d/%0d",
                     decoder.same_index_address[0], decoder.same_index_address[1], decoder.same_index_address[2],
                     decoder.same_index_value[0], decoder.same_index_value[1], decoder.same_index_value[2],
                     decoder.same_index_value[3], decoder.same_history_value[1], decoder.same_history_value[2]));

      // Time records behind the lane's own markers
      latency_behind_restart(restart_latency, plain_latency);
      latency_behind_drop_marker(drop_latency, fill_last, free_slot, release_delay);
      gap_marker_release(fill_last, free_slot, release_delay, gap_latency);
      $display("FIGURE latency_restart_cycles %0d", restart_latency);
      $display("FIGURE latency_long_drop_cycles %0d", drop_latency);
      $display("FIGURE latency_long_gap_cycles %0d", gap_latency);
      check(plain_latency >= 0 && plain_latency <= sweep_latency,
            $sformatf("latency: first item of a segment took %0d cycles, more than the %0d without contention",
                      plain_latency, sweep_latency));
      check(restart_latency >= 0 && restart_latency <= restart_limit,
            $sformatf("latency: %0d cycles behind a restart marker, expected at most %0d", restart_latency, restart_limit));
      check(drop_latency >= 0 && drop_latency <= drop_limit,
            $sformatf("latency: %0d cycles behind a long marker for drops, expected at most %0d", drop_latency, drop_limit));
      check(gap_latency >= 0 && gap_latency <= gap_limit,
            $sformatf("latency: %0d cycles behind a long marker for the gap, expected at most %0d", gap_latency, gap_limit));
    endtask

    // Probe the buffer once for a new record
    task probe_latency(input int delay, output bit seen, output int upper);
      int           shape;
      int           length;
      bit [31:0]    pointer;
      longint       end_bit;
      longint       at;
      int           gap;
      sent_record_t record;
      bit           bits[$];
      longint       last;
      longint       word;
      int           half;
      longint       from;
      bus_op_t      ops[$];
      bus_result_t  results[$];
      bit [31:0]    expected;
      bit [31:0]    mask;

      wait_idle(4'b0001, 500, "latency");
      reg_read(WR_PTR, pointer);
      end_bit = longint'(pointer[10:0]) * 64 + pointer[21:16];

      // Choose the item's length so that its last half-word holds 11 bits
      // The lengths 85, 51, 93 and 59 come from a delta code of 11 or 19
      // bits and a value that misses or repeats. Fewer bits could match the
      // old contents by chance.
      for (shape = 0; shape < 4; shape++) begin
        length = (shape % 2 ? 51 : 85) + (shape >= 2 ? 8 : 0);
        if ((end_bit + length - 1) % 32 >= 10 || shape == 3)
          break;
      end
      at = vif.cycle + 4;
      if (last_planned[0] >= 0 && at - last_planned[0] < (shape >= 2 ? 256 : 16))
        at = last_planned[0] + (shape >= 2 ? 256 : 16);
      gap = (last_planned[0] >= 0) ? int'(at - last_planned[0]) : 100;
      record = sources[0].address_miss(shape % 2);
      plan_record(0, at, record);
      encode_address_miss(bits, 0, gap, record, shape % 2);
      last = end_bit + bits.size() - 1;
      word = last / 64;
      half = (last % 64) >= 32;
      from = word * 64 + half * 32;
      expected = 0;
      mask = 0;
      for (longint position = from; position <= last; position++) begin
        if (position >= end_bit) begin
          expected[position - from] = bits[position - end_bit];
          mask[position - from] = 1;
        end
      end

      wait_until_cycle(at + delay - 1);
      ops.push_back(read_op(14'(8 * (word % 1024) + 4 * half)));
      bus_run(ops, results);
      check(results[0].address_cycle == at + delay, "bench: latency probe issued late");
      seen = ((results[0].data & mask) == (expected & mask));
      upper = int'(results[0].done_cycle - 2 - (at + 1));
    endtask

    // Poll WR_PTR in consecutive cycles
    // A register read has no wait state, and WR_PTR moves at the edge of
    // each buffer write, so a read whose data phase is in cycle d shows every
    // bit written at edge d or earlier. Positions are stream bits modulo the
    // 17 bits of the word pointer and the partial bits.
    longint poll_cycles[$];
    int     poll_positions[$];

    task poll_write_pointer(int count);
      bus_op_t     ops[$];
      bus_result_t results[$];
      for (int i = 0; i < count; i++)
        ops.push_back(read_op(WR_PTR));
      bus_run(ops, results);
      foreach (results[i]) begin
        poll_cycles.push_back(results[i].done_cycle);
        poll_positions.push_back(int'(results[i].data[10:0]) * 64 + int'(results[i].data[21:16]));
      end
    endtask

    function void forget_polls();
      poll_cycles.delete();
      poll_positions.delete();
    endfunction

    // Find the edge that wrote a stream bit
    // Positions are counted from an origin written before the polls began.
    // The first poll that shows the bit gives the edge, provided that the
    // poll of the cycle before it did not show it.
    function longint write_edge(int origin, int end_position, string what);
      int needed;
      needed = (end_position - origin) & POSITION_MASK;
      foreach (poll_positions[i])
        if (((poll_positions[i] - origin) & POSITION_MASK) >= needed) begin
          if (i == 0 || poll_cycles[i - 1] != poll_cycles[i] - 1) begin
            fail($sformatf("%s: no WR_PTR poll in the cycle before bit %0d was written", what, end_position));
            return -1;
          end
          return poll_cycles[i];
        end
      fail($sformatf("%s: bit %0d not written while WR_PTR was polled", what, end_position));
      return -1;
    endfunction

    // Read the plusarg of an expected bound
    function int bound_plusarg(string name, int value);
      int given;
      if ($value$plusargs({name, "=%d"}, given)) begin
        note($sformatf("latency: %s set to %0d", name, given));
        return given;
      end
      return value;
    endfunction

    // Count the bits of an item from its gap and the length of its record
    function int item_bits(longint gap, int record_bits);
      if (gap == 2)
        return 3 + record_bits;
      if (gap < 16)
        return 8 + record_bits;
      if (gap < 256)
        return 13 + record_bits;
      return 21 + record_bits;
    endfunction

    // Read the stream position from WR_PTR
    task read_position(output int position);
      bit [31:0] pointer;
      reg_read(WR_PTR, pointer);
      position = int'(pointer[10:0]) * 64 + int'(pointer[21:16]);
    endtask

    // Pad the stream with records of lane 0 up to a bit offset of a word
    // A first record and n - 1 more of 75 bits two cycles apart move the
    // stream by 75 n and the first record's extra bits. Since 35 times 75 is
    // 1 modulo 64, n is 35 times the bits wanted, modulo 64. A drop count
    // that the first record carries adds a drop marker, so the padding is
    // repeated once it has been written.
    task pad_to_offset(int offset, bit [3:0] lanes, string what, output int position);
      longint first;
      int     extra;
      int     count;
      wait_idle(lanes, 500, what);
      read_position(position);
      for (int tries = 0; tries < 3 && position % 64 != offset; tries++) begin
        first = vif.cycle + 4;
        extra = item_bits(first - last_planned[0], 72) - 75;
        count = (35 * ((offset - position - extra) & 63)) & 63;
        plan_records(0, first, count, 2, GENERATE_BOTH_MISS);
        wait_until_cycle(last_planned[0] + 1);
        wait_idle(lanes, 500, what);
        read_position(position);
      end
      check(position % 64 == offset, $sformatf("%s: stream padded to bit %0d of a word, not %0d", what, position % 64,
                                               offset));
    endtask

    // Time single records at every bit offset of a word
    // Each is an 85-bit item presented once in each cycle parity, with lane 0
    // otherwise idle and the packer empty. From offset 44 on the item spans
    // three words, and the packer, which writes two a cycle, needs a second
    // cycle for the last.
    task latency_sweep(output int most);
      int     position;
      int     finish;
      longint first;
      int     latency;
      int     fastest;
      int     slowest;
      int     spread_from;
      string  parity_text [2] = '{"even", "odd"};

      most = -1;
      for (int parity = 0; parity < 2; parity++) begin
        fastest = 99;
        slowest = -1;
        spread_from = -1;
        for (int offset = 0; offset < 64; offset++) begin
          drain_step(1024);
          pad_to_offset(offset, 4'b0001, "latency", position);
          first = vif.cycle + 20;
          if (first % 2 != parity)
            first++;
          forget_polls();
          plan_record(0, first, sources[0].both_miss());
          poll_write_pointer(int'(first - vif.cycle) + 24);
          wait_plans_done();
          wait_idle(4'b0001, 500, "latency");
          read_position(finish);
          check(((finish - position) & POSITION_MASK) == 85,
                $sformatf("latency: record at bit %0d of a word is %0d bits long, not 85", offset,
                          (finish - position) & POSITION_MASK));
          latency = int'(write_edge(position, finish, "latency") - (first + 1));
          if (latency < fastest)
            fastest = latency;
          if (latency > slowest) begin
            slowest = latency;
            spread_from = offset;
          end
        end
        note($sformatf("latency: records presented in %s cycles take %0d to %0d cycles, the slowest first at bit %0d of a word",
                       parity_text[parity], fastest, slowest, spread_from));
        if (slowest > most)
          most = slowest;
      end
    endtask

    // Bring the stream to the start of a new segment
    // Lane 0 sends a burst while the segment has room and then single
    // records, until the next item is the first to start in a new segment.
    // No earlier item may start there, or the pulse comes early.
    int segment_item_start;

    task approach_segment(output int position);
      int left;
      forever begin
        wait_idle(4'b0001, 2000, "latency restart");
        read_position(position);
        if (position / SEGMENT_BITS != segment_item_start / SEGMENT_BITS)
          return;
        left = SEGMENT_BITS - position % SEGMENT_BITS;
        if (left > 600)
          plan_records(0, vif.cycle + 4, (left - 300) / 75, 2, GENERATE_BOTH_MISS);
        else
          plan_record(0, vif.cycle + 4, sources[0].both_miss());
        segment_item_start = position;
        wait_plans_done();
      end
    endtask

    // Send the first item of a segment and a record behind it
    // The first record (Y) starts the segment, and the second (Z), if
    // planned, is placed around the lane_restart pulse that Y causes. The
    // words from Y on are decoded on their own, since the restart marker
    // syncs lane 0. Without Z the restart is written on its own in the slot
    // of the pulse and carries the next cycle.
    task restart_probe(input longint first, input sent_record_t first_record, input longint second, input int start,
                       output longint pulse, output int first_latency, output int second_latency, output bit behind,
                       output bit spread);
      bit [31:0]     pointer;
      int            finish;
      int            first_word;
      int            count;
      bit [63:0]     words[$];
      stream_decoder local_decoder;
      int            first_item;
      int            restart_item;
      int            second_item;
      item_t         item;

      forget_polls();
      plan_record(0, first, first_record);
      if (second >= 0)
        plan_record(0, second, sources[0].both_miss());
      poll_write_pointer(int'((second >= 0 ? second : first) - vif.cycle) + 40);
      wait_plans_done();
      wait_idle(4'b0001, 500, "latency restart");
      reg_read(WR_PTR, pointer);
      finish = int'(pointer[10:0]) * 64 + int'(pointer[21:16]);
      segment_item_start = finish;
      first_word = start / 64;
      count = int'((pointer[10:0] - 11'(first_word)) & 11'h7FF) + (pointer[21:16] != 0 ? 1 : 0);
      read_words(first_word, count, words);
      local_decoder = new();
      for (int lane = 0; lane < 4; lane++)
        local_decoder.logs[lane] = logs[lane];
      local_decoder.decode(words, start % 64, longint'(start % 64) + longint'((finish - start) & POSITION_MASK));

      // Sort the items of lane 0
      first_item = -1;
      restart_item = -1;
      second_item = -1;
      foreach (local_decoder.items[i]) begin
        item = local_decoder.items[i];
        check(item.lane == 0, $sformatf("latency restart: item of lane %0d behind the first item of a segment", item.lane));
        if (item.kind == ITEM_RESTART && restart_item < 0)
          restart_item = i;
        else if (item.kind == ITEM_DATA && first_item < 0)
          first_item = i;
        else if (item.kind == ITEM_DATA && second_item < 0)
          second_item = i;
        else
          fail($sformatf("latency restart: unexpected item of kind %0d at bit %0d", item.kind, item.start));
      end
      pulse = -1;
      first_latency = -1;
      second_latency = -1;
      behind = 0;
      spread = 0;
      if (first_item != 0 || restart_item < 0 || (second >= 0) != (second_item >= 0)) begin
        fail($sformatf("latency restart: items %0d, %0d and %0d for the first item of a segment, its restart and a record",
                       first_item, restart_item, second_item));
        return;
      end

      // Time both records
      item = local_decoder.items[first_item];
      first_latency = int'(write_edge(start, (first_word * 64 + int'(item.start) + item.length) & POSITION_MASK,
                                      "latency restart") - (first + 1));
      pulse = local_decoder.items[restart_item].cycle - 1;
      if (second < 0)
        return;
      item = local_decoder.items[second_item];
      behind = second_item > restart_item;
      check(!behind || item.cycle == second,
            $sformatf("latency restart: record behind the restart decodes at %0d, presented at %0d", item.cycle, second));
      if (behind && local_decoder.items[restart_item].cycle == second)
        pulse = second;
      spread = (item.start % 64) + item.length > 128;
      second_latency = int'(write_edge(start, (first_word * 64 + int'(item.start) + item.length) & POSITION_MASK,
                                       "latency restart") - (second + 1));
    endtask

    // Measure records behind a resync restart
    // Lane 0 traces alone in wrap mode. For each parity of Y's cycle, a
    // first probe finds the pulse from Y alone. Then Z is presented from
    // one cycle before the pulse, where it goes ahead of the restart, to
    // four cycles after it. In the pulse's cycle Z carries the restart, and
    // later it follows a restart marker written on its own. For Z behind the
    // restart, Y's gap and value are chosen so that Z spans three words, and
    // each of these cases is repeated until it does.
    task latency_behind_restart(output int most, output int plain_most);
      int           position;
      longint       first;
      longint       pulse;
      int           pulse_offset;
      int           first_latency;
      int           second_latency;
      bit           behind;
      bit           spread;
      bit           spread_seen;
      int           tries;
      int           second_bits;
      longint       candidate;
      string        place;
      string        spread_text;
      sent_record_t first_record;

      start_run();
      write_ctrl(4'b0001, 0, 1);
      wait_cycles(20);
      segment_item_start = 0;
      most = -1;
      plain_most = -1;
      for (int parity = 0; parity < 2; parity++) begin
        pulse_offset = 0;
        for (int step = -2; step <= 4; step++) begin
          tries = 0;
          spread_seen = 0;
          do begin
            approach_segment(position);
            first = vif.cycle + 6;
            if (first % 2 != parity)
              first++;
            first_record = sources[0].both_miss();

            // Choose Y so that Z, behind the 52-bit restart marker, spans three words
            // Z has gap 0 in the pulse's slot and the slot after it, and
            // then its cycles from the restart's time.
            second_bits = item_bits(step < 2 ? 0 : step - 1, 72);
            if (step >= 0)
              for (int shape = 0; shape < 4; shape++) begin
                candidate = shape < 2 ? first : first + 256;
                if ((position + item_bits(candidate - last_planned[0], shape % 2 ? 38 : 72) + 52) % 64 + second_bits > 128) begin
                  first = candidate;
                  first_record = sources[0].address_miss(shape % 2);
                  break;
                end
              end
            restart_probe(first, first_record, step < -1 ? -1 : first + pulse_offset + step, position, pulse,
                          first_latency, second_latency, behind, spread);
            tries++;
            if (first_latency > plain_most)
              plain_most = first_latency;
            if (step < -1)
              break;
            place = behind ? "behind" : "ahead of";
            check(behind == (step >= 0), $sformatf("latency restart: record %0d cycles from the pulse is %s the restart",
                                                   step, place));
            check(step != 0 || pulse == first + pulse_offset,
                  "latency restart: record in the cycle of the pulse does not carry the restart");
            spread_text = spread ? ", over three words" : "";
            note($sformatf("latency restart: record %0d cycles from the pulse, %s the restart, %0d cycles%s", step,
                           place, second_latency, spread_text));
            if (behind && second_latency > most)
              most = second_latency;
            spread_seen |= spread;
          end while (step >= 0 && !spread_seen && tries < 4);
          if (step < -1) begin
            pulse_offset = int'(pulse - first);
            note($sformatf("latency restart: pulse %0d cycles after the first item of a segment, presented in cycle %0d",
                           pulse_offset, first));
          end
          check(step < 0 || spread_seen,
                $sformatf("latency restart: no record %0d cycles from the pulse spanned three words", step));
        end
      end
      note($sformatf("latency restart: first items of segments took at most %0d cycles", plain_most));
    endtask

    // Read the whole buffer behind a stall
    task read_full_buffer(string what);
      bit [31:0] pointer;
      bit [31:0] read_word;
      reg_read(WR_PTR, pointer);
      reg_read(RD_PTR, read_word);
      check(((pointer[10:0] - read_word[10:0]) & 11'h7FF) == 1024 && pointer[21:16] == 0,
            $sformatf("%s: buffer not full, WR_PTR %h and RD_PTR %h", what, pointer, read_word));
      read_words(stream_pointer, 1024, stream);
      stream_pointer = (stream_pointer + 1024) % 2048;
    endtask

    // Free the buffer with an RD_PTR write whose address phase is in a chosen cycle
    task free_buffer(longint at, string what);
      bus_op_t     ops[$];
      bus_result_t results[$];
      wait_until_cycle(at - 1);
      ops.push_back(write_op(RD_PTR, 32'(stream_pointer)));
      bus_run(ops, results);
      check(results[0].address_cycle == at, $sformatf("%s: RD_PTR written in cycle %0d, planned for %0d", what,
                                                      results[0].address_cycle, at));
    endtask

    // Find the first data record of a lane after an item
    function int next_record(int lane, int after);
      for (int i = after + 1; i < decoder.items.size(); i++)
        if (decoder.items[i].lane == lane && decoder.items[i].kind == ITEM_DATA)
          return i;
      return -1;
    endfunction

    // Time a decoded record of the queue-mode stream from the polls
    function int record_latency(int item_index, longint origin, string what);
      item_t item;
      item = decoder.items[item_index];
      return int'(write_edge(int'(origin & POSITION_MASK), int'((item.start + item.length) & POSITION_MASK), what)
                  - (item.cycle + 1));
    endfunction

    // Measure a record behind a long marker for drops
    // Lane 0 fills the queue-mode buffer with both-miss records of 75 bits
    // until its FIFO is full, and then drops more than 255 records. Once the
    // buffer is read and freed, the long marker takes the slot that the FIFO
    // frees first, and the first record written after it is timed. The run
    // also gives the cycles from the RD_PTR write to that slot, and lane 0's
    // last record before the stall.
    task latency_behind_drop_marker(output int latency, output longint fill_last, output longint free_slot,
                                    output int release_delay);
      string  what;
      longint release_cycle;
      longint origin;
      int     marker;
      int     behind;
      int     found;

      what = "latency long drop marker";
      start_run();
      write_ctrl(4'b0001, 0, 0);
      plan_records(0, FILL_FIRST, FILL_RECORDS, 2, GENERATE_BOTH_MISS);
      plan_records(0, FILL_FIRST + 2 * FILL_RECORDS, 300, 1, GENERATE_BOTH_MISS);
      wait_plans_done();
      wait_cycles(20);
      read_full_buffer(what);
      origin = longint'(stream.size()) * 64;
      release_cycle = vif.cycle + 20;
      plan_records(0, release_cycle - 4, 90, 1, GENERATE_BOTH_MISS);
      forget_polls();
      free_buffer(release_cycle, what);
      poll_write_pointer(160);
      finish_stream(4'b0001, what);
      decode_stream(what);
      check_drops(4'b0001, what);

      // Find the marker and the record behind it
      latency = -1;
      fill_last = -1;
      free_slot = -1;
      release_delay = 0;
      marker = -1;
      found = 0;
      foreach (decoder.items[i])
        if (decoder.items[i].lane == 0 && decoder.items[i].kind == ITEM_LONG && decoder.items[i].count > 255) begin
          marker = i;
          found++;
        end
      check(found == 1, $sformatf("%s: %0d long markers with more than 255 drops", what, found));
      if (found != 1)
        return;
      for (int i = marker - 1; i >= 0 && fill_last < 0; i--)
        if (decoder.items[i].lane == 0 && decoder.items[i].kind == ITEM_DATA)
          fill_last = decoder.items[i].cycle;
      free_slot = decoder.items[marker].cycle - 1;
      release_delay = int'(free_slot - release_cycle);
      behind = next_record(0, marker);
      note($sformatf("%s: last record before the stall at %0d, marker of %0d drops in the slot of %0d, RD_PTR written in %0d",
                     what, fill_last, decoder.items[marker].count, free_slot, release_cycle));
      check(!logs[0].records[logs[0].position[free_slot]].decoded,
            $sformatf("%s: record offered in the marker's slot %0d was written", what, free_slot));
      check(behind >= 0, $sformatf("%s: no record behind the marker", what));
      if (behind >= 0) begin
        latency = record_latency(behind, origin, what);
        note($sformatf("%s: record at %0d behind the marker, %0d cycles", what, decoder.items[behind].cycle, latency));
      end
    endtask

    // Release a stall onto a waiting gap marker and time records behind gap markers
    // The fill of lane 0 is repeated from reset up to its last record, which
    // is placed so that the slot freed first after the release comes exactly
    // 65,535 cycles later. The long marker for the gap has then waited a
    // cycle for it, takes it, and the record offered in that slot must be
    // dropped and counted in the marker, whose gap is 65,536. Lanes 1 to 3
    // are enabled behind the full buffer and each send a record, so that
    // their long markers for the gap come after the release, each with a
    // record one to three cycles behind it. Lane 0 pads the stream ahead of
    // each of these 89-bit markers to bit 38 of a word, so that the record
    // behind it starts at bit 63 and spans three words.
    task gap_marker_release(input longint fill_last, input longint free_slot, input int release_delay,
                            output int latency);
      string  what;
      longint last;
      longint freed;
      longint release_cycle;
      longint origin;
      longint lane_last [4];
      longint behind [4];
      int     shift;
      int     marker;
      int     record;
      int     lane_latency;
      int     position;

      what = "latency long gap marker";
      if (!$value$plusargs("last_record_shift=%d", shift))
        shift = 0;
      last = fill_last + ((fill_last + 65535 - free_slot) % 2 != 0 ? 1 : 0);
      freed = last + 65535;
      release_cycle = freed - release_delay;
      last += shift;
      note($sformatf("%s: lane 0's last record at %0d, RD_PTR written in %0d to free a slot at %0d", what, last,
                     release_cycle, freed));

      start_run();
      write_ctrl(4'b0001, 0, 0);
      plan_records(0, FILL_FIRST, int'(fill_last - FILL_FIRST) / 2, 2, GENERATE_BOTH_MISS);
      plan_record(0, last, sources[0].both_miss());
      plan_records(0, freed - 2, 5, 1, GENERATE_BOTH_MISS);
      wait_until_cycle(last + 50);
      write_ctrl(4'b1111, 0, 0);
      for (int lane = 1; lane < 4; lane++) begin
        lane_last[lane] = last + 1000 + 800 * lane;
        behind[lane] = lane_last[lane] + 65534 + lane;
        plan_record(lane, lane_last[lane], sources[lane].both_miss());
        plan_record(lane, behind[lane], sources[lane].both_miss());
      end
      wait_until_cycle(lane_last[3] + 20);
      read_full_buffer(what);
      origin = longint'(stream.size()) * 64;
      forget_polls();
      free_buffer(release_cycle, what);
      for (int lane = 1; lane < 4; lane++) begin
        wait_until_cycle(lane_last[lane] + 65534 - 600);
        pad_to_offset(38, 4'b1111, what, position);
        wait_until_cycle(behind[lane] - 4);
        poll_write_pointer(50);
      end
      finish_stream(4'b1111, what);
      decode_stream(what);
      check_drops(4'b1111, what);

      // Check lane 0's marker and the record offered in its slot
      marker = -1;
      foreach (decoder.items[i])
        if (decoder.items[i].lane == 0 && decoder.items[i].kind == ITEM_LONG) begin
          note($sformatf("%s: lane 0 long marker with gap %0d and %0d drops at trace time %0d", what,
                         decoder.items[i].gap, decoder.items[i].count, decoder.items[i].cycle));
          if (decoder.items[i].gap == 65536)
            marker = i;
        end
      check(logs[0].records[logs[0].position[last]].decoded, $sformatf("%s: lane 0's record at %0d lost", what, last));
      check(!logs[0].records[logs[0].position[freed]].decoded,
            $sformatf("%s: lane 0 wrote the record offered at %0d, %0d cycles after its last entry, in the first slot freed after the stall",
                      what, freed, freed - last));
      check(marker >= 0, $sformatf("%s: lane 0 has no long marker of gap 65536, so its slot at %0d was not the first after the stall",
                                   what, freed));
      if (marker >= 0) begin
        record = next_record(0, marker);
        check(decoder.items[marker].count == 3, $sformatf("%s: lane 0's marker counts %0d drops, expected 3", what,
                                                           decoder.items[marker].count));
        check(record >= 0 && decoder.items[record].cycle > freed,
              $sformatf("%s: lane 0 has no record behind its marker", what));
      end

      // Time the records behind the markers of lanes 1 to 3
      latency = -1;
      for (int lane = 1; lane < 4; lane++) begin
        marker = -1;
        foreach (decoder.items[i])
          if (decoder.items[i].lane == lane && decoder.items[i].kind == ITEM_LONG)
            marker = i;
        record = marker >= 0 ? next_record(lane, marker) : -1;
        if (marker < 0 || record < 0 || decoder.items[marker].gap != 65535 || decoder.items[marker].count != 0
            || decoder.items[record].cycle != behind[lane]) begin
          fail($sformatf("%s: lane %0d has no record at %0d behind a long marker of gap 65535", what, lane,
                         behind[lane]));
          continue;
        end
        lane_latency = record_latency(record, origin, what);
        note($sformatf("%s: lane %0d record %0d cycles behind its marker, %0d cycles", what, lane, lane,
                       lane_latency));
        if (lane_latency > latency)
          latency = lane_latency;
      end
    endtask


    // Run BIST
    task run_bist_test();
      bus_op_t     ops[$];
      bus_result_t results[$];
      bit [31:0]   status;
      longint      cycles_seen;
      bit [31:0]   counted;
      longint      start;
      int          macros;
      longint      at;

      start_run();
      reg_set(IRQ_ENABLE, 2);
      reg_expect(STATUS, 32'h40, 0, "bist");

      // Start the march right behind a buffer read
      ops.push_back(read_op(14'h0028));
      ops.push_back(write_op(BIST_CTRL, 1));
      ops.push_back(read_op(14'h0030));
      ops.push_back(read_op(STATUS));
      ops.push_back(read_op(BIST_STATUS));
      bus_run(ops, results, 1);
      check(!results[0].error, "bist: buffer read ahead of the start got ERROR");
      check(!results[1].error, "bist: BIST_CTRL write got ERROR");
      check(results[2].error, "bist: buffer read after the start got no ERROR");
      check(results[3].data[6], "bist: STATUS does not show BIST owning the macros");
      check(results[4].data[18] && !results[4].data[17], $sformatf("bist: BIST_STATUS %h after start", results[4].data));
      start = results[1].done_cycle;

      // Wait for done
      forever begin
        reg_read(BIST_STATUS, status);
        if (status[16])
          break;
        check(vif.cycle - start < 8000, "bist: march not done after 8000 cycles");
        if (vif.cycle - start >= 8000)
          break;
        wait_cycles(3);
      end
      cycles_seen = vif.cycle - start;
      reg_read(BIST_CYCLES, counted);
      $display("FIGURE bist_cycles %0d", counted);
      note($sformatf("bist: done seen %0d cycles after the start", cycles_seen));
      check(counted >= 2560 && counted <= cycles_seen,
            $sformatf("bist: BIST_CYCLES %0d, done seen after %0d cycles", counted, cycles_seen));
      check(status[15:0] == 0, $sformatf("bist: fail flags %h", status[15:0]));
      check(!status[17] && !status[18], $sformatf("bist: BIST_STATUS %h after done", status));
      check(vif.irq === 1'b1, "bist: irq not raised at done");
      reg_expect(IRQ_STATUS, 32'h2, 32'h2, "bist");
      reg_set(IRQ_STATUS, 2);
      reg_expect(IRQ_STATUS, 32'h2, 0, "bist");
      wait_cycles(1);
      check(vif.irq === 1'b0, "bist: irq still raised after clearing");
      wait_bist_released("bist");
      ops.delete();
      ops.push_back(read_op(14'h0030));
      bus_run(ops, results);

      // Check that every macro watched the guard rule
      macros = 0;
      foreach (macro_guard_checks[name]) begin
        macros++;
        check(macro_guard_checks[name] >= 2, $sformatf("bist: guard rule checked %0d times on %s", macro_guard_checks[name], name));
        check(macro_marches[name] == 1, $sformatf("bist: %0d whole marches seen on %s", macro_marches[name], name));
      end
      check(macros == 16, $sformatf("bist: %0d SRAM macros found", macros));
      note($sformatf("bist: guard rule and march order checked on %0d macros", macros));

      // Refuse a start with a lane enabled
      write_ctrl(4'b0001, 0, 0);
      wait_cycles(10);
      reg_set(BIST_CTRL, 1);
      reg_expect(BIST_STATUS, 32'h0006_0000, 32'h0002_0000, "bist refused");
      reg_expect(STATUS, 32'h40, 0, "bist refused");

      // Trace after the march
      at = vif.cycle + 10;
      plan_records(0, at, 200, 2, GENERATE_PATTERN);
      finish_stream(4'b0001, "bist");
      decode_stream("bist");
      check_drops(4'b0001, "bist");
      check(decoder.data_records[0] == 200, $sformatf("bist: %0d of 200 records decoded", decoder.data_records[0]));

      // Start right behind the disable while a last record comes in
      // The start may be refused or accepted, depending on where the record
      // is, so the record moves a cycle later after each refusal.
      for (int offset = 0; offset < 3; offset++) begin
        write_ctrl(4'b0001, 0, 0);
        wait_idle(4'b1111, 500, "bist");
        at = vif.cycle + 10;
        plan_record(0, at + offset, generate_record(0, GENERATE_BOTH_MISS, -1));
        wait_until_cycle(at - 2);
        ops.delete();
        ops.push_back(write_op(CTRL, 0));
        ops.push_back(write_op(BIST_CTRL, 1));
        ops.push_back(read_op(BIST_STATUS));
        bus_run(ops, results);
        ctrl_enables = 0;
        track_enable(0, 0, at - 1, at + 6);
        note($sformatf("bist: start behind the disable with the record %0d cycles later is %s", offset,
                       results[2].data[18] ? "accepted" : "refused"));
        if (results[2].data[18])
          break;
        check(results[2].data[17], $sformatf("bist: BIST_STATUS %h after a start behind the disable", results[2].data));
      end

      // Finish the march, or start it once the lanes are idle
      reg_read(BIST_STATUS, status);
      if (!status[18]) begin
        wait_idle(4'b1111, 500, "bist");
        reg_write(BIST_CTRL, 1, start);
      end
      forever begin
        reg_read(BIST_STATUS, status);
        if (status[16] || vif.cycle - start > 8000)
          break;
        wait_cycles(16);
      end
      check(status[16] && status[15:0] == 0 && !status[17], $sformatf("bist: last march ends with BIST_STATUS %h", status));
      wait_bist_released("bist again");
    endtask

    // Run bist_fault
    // A single fault comes first, then two sets that give every macro a
    // fault once, and last a march without faults.
    task run_bist_fault();
      string     names[16];
      int        sets[4][$];
      bit [31:0] status;
      longint    cycles_seen;
      bit [15:0] expected;
      int        matching_macros;
      int        flag;

      start_run();
      for (int lane = 0; lane < 4; lane++) begin
        names[3 * lane] = $sformatf("u_lane%0d.u_stride_sram.u_macro", lane);
        names[3 * lane + 1] = $sformatf("u_lane%0d.u_history_sram.u_macro", lane);
        names[3 * lane + 2] = $sformatf("u_lane%0d.u_difference_sram.u_macro", lane);
      end
      for (int buffer = 0; buffer < 4; buffer++)
        names[12 + buffer] = $sformatf("u_buffer.u_sram%0d.u_macro", buffer);
      sets[0] = '{7};
      sets[1] = '{0, 2, 4, 6, 8, 10, 12, 14};
      sets[2] = '{1, 3, 5, 7, 9, 11, 13, 15};
      sets[3] = {};

      foreach (sets[set]) begin
        clear_faults();
        expected = 0;
        foreach (sets[set][i]) begin
          flag = sets[set][i];
          inject_fault(names[flag], 16 + 13 * flag, (7 * flag + 3) % 64, flag % 2);
          expected[flag] = 1;
          matching_macros = 0;
          foreach (macro_guard_checks[name])
            if (name_ends_with(name, names[flag]))
              matching_macros++;
          check(matching_macros == 1, $sformatf("bist_fault: %0d macros match %s", matching_macros, names[flag]));
        end
        run_bist(status, cycles_seen, "bist_fault");
        note($sformatf("bist_fault: faults in macros %h give flags %h", expected, status[15:0]));
        check(status[15:0] == expected, $sformatf("bist_fault: flags %h for faults in macros %h", status[15:0], expected));
        wait_bist_released("bist_fault");
      end
      clear_faults();
    endtask

    // Run reset
    task run_reset();
      bus_op_t     ops[$];
      bus_result_t results[$];
      bus_result_t write_result[$];
      longint      at;
      longint      restarts[$];
      longint      drops [4];

      start_run();
      write_ctrl(4'b1111, 0, 0);
      wait_cycles(20);
      at = vif.cycle + 4;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 300, 2, GENERATE_WORKLOAD);

      // Reset in mid-traffic with ERROR responses in flight
      wait_cycles(300);
      for (int i = 0; i < 8; i++)
        ops.push_back(write_op(14'(8 * i), 32'h0));
      fork
        bus_run(ops, results, 1);
      join_none
      wait_cycles(4);
      #(period_ns / 3.0);
      vif.rst_n = 0;
      note("reset: rst_n asserted");
      for (int i = 0; i < 6; i++) begin
        @(negedge vif.clk);
        #(period_ns / 4.0);
        check(vif.hreadyout === 1'b1 && vif.hresp === 1'b0,
              $sformatf("reset: hreadyout %b hresp %b while rst_n is low", vif.hreadyout, vif.hresp));
      end
      while (bus_busy)
        @(negedge vif.clk);

      // Release reset and act in cycle 0
      for (int core = 0; core < 4; core++) begin
        plan[core].delete();
        enable_value[core] = 0;
        enable_unsure_until[core] = -1;
        last_planned[core] = -1;
        logs[core].clear();
        sources[core].restart();
      end
      ctrl_enables = 0;
      stream.delete();
      stream_pointer = 0;
      queue_syncs.delete();
      for (int lane = 0; lane < 4; lane++)
        start_times[lane].delete();
      @(negedge vif.clk);
      vif.rst_n = 1;
      for (int core = 0; core < 4; core++)
        plan_record(core, 0, generate_record(core, GENERATE_BOTH_MISS, -1));
      ops.delete();
      ops.push_back(write_op(CTRL, 32'h1));
      bus_run(ops, write_result);
      check(write_result[0].address_cycle == 0, $sformatf("reset: CTRL write address phase in cycle %0d", write_result[0].address_cycle));
      check(!write_result[0].error, "reset: CTRL write in cycle 0 got ERROR");
      track_enable(0, 1, write_result[0].done_cycle - 1, write_result[0].done_cycle + 4);
      start_times[0].push_back(write_result[0].done_cycle + 2);
      ctrl_enables = 4'b0001;
      reg_expect(CTRL, 32'h3F, 32'h1, "reset");
      reg_expect(STATUS, 32'h780, 32'h080, "reset");
      reg_expect(RD_PTR, 32'h7FF, 0, "reset");
      reg_expect(SYNC, 32'hFF, 0, "reset");
      reg_expect(THRESHOLD, 32'h7FF, 0, "reset");
      reg_expect(IRQ_ENABLE, 32'h3, 0, "reset");
      reg_expect(IRQ_STATUS, 32'h3, 0, "reset");
      reg_expect(BIST_STATUS, 32'h7_FFFF, 0, "reset");
      reg_expect(BIST_CYCLES, 32'hFFFF_FFFF, 0, "reset");
      check(vif.irq === 1'b0, "reset: irq raised after reset");

      // Check the register access rules
      expect_error(write_op(THRESHOLD, 32'h55, 3'd1), "reset: halfword write to THRESHOLD");
      expect_error(write_op(THRESHOLD, 32'h55, 3'd0), "reset: byte write to THRESHOLD");
      reg_expect(THRESHOLD, 32'h7FF, 0, "reset: narrow writes");
      expect_error(write_op(14'h0100, 32'h1234_5678), "reset: write to the buffer");
      reg_set(14'h2040, 32'hFFFF_FFFF);
      reg_expect(14'h2040, 32'hFFFF_FFFF, 0, "reset: unused offset");
      reg_expect(14'h3FFC, 32'hFFFF_FFFF, 0, "reset: unused offset");
      reg_set(THRESHOLD, 32'h0000_0123);
      reg_expect(THRESHOLD, 32'h7FF, 32'h123, "reset: THRESHOLD");
      reg_set(THRESHOLD, 0);

      // Trace lane 0 while the others stay disabled
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 150, 2, GENERATE_PATTERN);
      finish_stream(4'b1111, "reset");
      decode_stream("reset");
      decoder.restart_cycles(0, restarts);
      check(restarts.size() == 1, $sformatf("reset: lane 0 has %0d restarts", restarts.size()));
      if (restarts.size() > 0)
        check(restarts[0] == 3, $sformatf("reset: lane 0 restart at trace time %0d after the enable write in cycle %0d, expected 3",
                                          restarts[0], write_result[0].done_cycle));
      check(!logs[0].records[0].decoded, "reset: record of cycle 0 was traced");
      check(decoder.data_records[0] == 150, $sformatf("reset: %0d of 150 lane 0 records decoded", decoder.data_records[0]));
      for (int lane = 1; lane < 4; lane++)
        check(decoder.restarts[lane] == 0 && decoder.data_records[lane] == 0,
              $sformatf("reset: disabled lane %0d reached the stream", lane));
      read_drops(drops);
      for (int lane = 0; lane < 4; lane++)
        check(drops[lane] == 0, $sformatf("reset: DROP%0d is %0d", lane, drops[lane]));
    endtask

    // Run offsets
    task run_offsets();
      longint at;

      start_run();
      write_ctrl(4'b1111, 0, 0);
      wait_cycles(20);
      start_draining();
      at = vif.cycle + 10;
      plan_records(0, at, 160, 2, GENERATE_BOTH_MISS);
      at += 320;
      for (int i = 0; i < 60; i++) begin
        at += (i % 3 == 0) ? 3 : (i % 3 == 1) ? 17 : 300;
        plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
      end

      // Load all four lanes beyond the packer's capacity
      at += 40;
      for (int core = 0; core < 4; core++)
        plan_records(core, at + core, 150, 2, GENERATE_BOTH_MISS);
      at += 400;
      for (int core = 0; core < 4; core++)
        plan_record(core, at + 100 + core, generate_record(core, GENERATE_BOTH_MISS, -1));
      wait_plans_done();
      stop_draining();
      finish_stream(4'b1111, "offsets");
      decode_stream("offsets");
      check(decoder.both_miss_offsets == '1, $sformatf("offsets: both-miss items started at offsets %h", decoder.both_miss_offsets));
      check_drops(4'b1111, "offsets");
      check(decoder.data_records[0] >= 220, $sformatf("offsets: only %0d lane 0 records", decoder.data_records[0]));
    endtask

    // Offer records from the chosen lanes until the queue-mode buffer is full
    task fill_buffer(bit [3:0] lanes, string what);
      bit [31:0] status;
      longint    start;
      longint    at;
      start = vif.cycle;
      forever begin
        at = vif.cycle + 10;
        for (int core = 0; core < 4; core++)
          if (lanes[core])
            plan_records(core, at, 16, 2, GENERATE_BOTH_MISS);
        wait_plans_done();
        read_status(status);
        if (status[5])
          break;
        check(vif.cycle - start < 3000, $sformatf("%s: buffer never full", what));
        if (vif.cycle - start >= 3000)
          break;
      end
      note($sformatf("%s: buffer full", what));
    endtask

    // Run drain
    task run_drain();
      longint    at;
      bit [31:0] status;
      bit [31:0] pointer;
      bit [31:0] read_word;
      bit [31:0] again;
      int        position;
      int        sync;
      bit [3:0]  big_marker;
      bit [3:0]  stalled_marker;
      bit        long_gap;
      longint    drops [4];
      int        idle_last;
      int        stall_pointer;
      longint    release_cycle;
      int        restart_item;
      int        marker;
      longint    slot;

      start_run();
      reg_set(THRESHOLD, 512);
      reg_set(IRQ_ENABLE, 1);
      write_ctrl(4'b1111, 0, 0);
      wait_cycles(20);
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 1750, 2, GENERATE_WORKLOAD);

      // Wait for the buffer to fill and stop
      forever begin
        read_status(status);
        if (status[5])
          break;
        check(vif.cycle - at < 3000, "drain: buffer never full");
        if (vif.cycle - at >= 3000)
          break;
        wait_cycles(16);
      end
      note("drain: buffer full");
      check(vif.irq === 1'b1, "drain: threshold irq not raised");
      reg_expect(IRQ_STATUS, 32'h1, 32'h1, "drain");
      reg_read(WR_PTR, pointer);
      reg_read(RD_PTR, read_word);
      check((pointer[10:0] - read_word[10:0]) % 2048 == 1024,
            $sformatf("drain: full with WR_PTR %0d and RD_PTR %0d", pointer[10:0], read_word[10:0]));
      wait_cycles(50);
      reg_read(WR_PTR, again);
      check(again[10:0] == pointer[10:0], "drain: WR_PTR moved while the buffer is full");

      // Read SYNC of segment 0 with the next segment's first item waiting
      read_pointer(position, sync, "drain");
      note($sformatf("drain: full buffer, RD_PTR %0d, SYNC %0d", position, sync));
      keep_queue_sync(0, sync, 1024 * 64);

      // Drain while tracing goes on
      start_draining();
      wait_plans_done();
      wait_cycles(200);
      stop_draining();

      // Stall every core against a full buffer
      at = vif.cycle + 400;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 700, 1, GENERATE_WORKLOAD);
      wait_plans_done();
      wait_cycles(50);
      start_draining();
      wait_idle(4'b1111, 20000, "drain");
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_record(core, at + core, generate_record(core, GENERATE_WORKLOAD, -1));
      wait_plans_done();
      wait_idle(4'b1111, 500, "drain");
      forever begin
        reg_read(WR_PTR, pointer);
        reg_read(RD_PTR, read_word);
        if (((pointer[10:0] - read_word[10:0]) & 11'h7FF) < 512)
          break;
        wait_cycles(20);
      end
      wait_cycles(2);
      check(vif.irq === 1'b0, "drain: threshold irq still raised below the threshold");
      reg_expect(IRQ_STATUS, 32'h1, 32'h0, "drain");

      // Stall lanes 0, 2 and 3 against a full buffer beyond the gap limit while lane 1 idles
      // Fewer than 256 records are dropped here, so only the gap forces the
      // long marker of a stalled lane. The records offered after the stall
      // have gaps above 65,535 cycles until that marker is written, and must
      // not be traced in the 16-bit gap of a record entry. Lane 1 keeps room
      // in its FIFO and writes its long marker for the idle gap on time.
      stop_draining();
      fill_buffer(4'b1101, "drain");
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        if (core != 1)
          plan_records(core, at, 100, 1, GENERATE_WORKLOAD);
      plan_record(1, at + 70000, generate_record(1, GENERATE_WORKLOAD, -1));
      note("drain: lanes 0, 2 and 3 stalled and lane 1 idle for 70000 cycles");
      wait_plans_done();
      idle_last = logs[1].records.size() - 1;
      start_draining();
      wait_idle(4'b1111, 20000, "drain");

      // Fill the buffer again, up to eight words short of a segment start
      // RD_PTR moves back to word 120 of its segment, below the words already
      // read, so that the packer stops at word 1,144 of a segment with the
      // staging ring full up to the next segment's first item.
      stop_draining();
      drain_all();
      stall_pointer = (stream_pointer + 2048 - 120) % 2048;
      stall_pointer = (stall_pointer - stall_pointer % 128 + 120) % 2048;
      reg_set(RD_PTR, stall_pointer);
      fill_buffer(4'b1111, "drain again");

      // Hold every FIFO full beyond the gap limit, and read the buffer meanwhile
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 100, 1, GENERATE_WORKLOAD);
      wait_plans_done();
      note("drain: all cores idle for 70000 cycles against the full buffer");
      reg_read(WR_PTR, pointer);
      check(pointer[10:0] == (stall_pointer + 1024) % 2048,
            $sformatf("drain: packer stopped at word %0d, not at %0d", pointer[10:0], (stall_pointer + 1024) % 2048));
      read_words(stream_pointer, (int'(pointer[10:0]) - stream_pointer + 2048) % 2048, stream);
      stream_pointer = int'(pointer[10:0]);

      // Release the stall by setting CTRL.wrap while every core offers a record in every cycle
      // The next segment's first item is among the first that the merge
      // takes, so its restart pulse reaches each lane before the lane's FIFO
      // frees a slot. The record offered in that slot has a gap above 65,535
      // cycles, so it must be dropped, and the restart written on its own
      // with the lane's own trace time and the drops of the stall.
      release_cycle = at + 70000;
      for (int core = 0; core < 4; core++)
        plan_records(core, release_cycle, 40, 1, GENERATE_WORKLOAD);
      wait_until_cycle(release_cycle + 2);
      write_ctrl(4'b1111, 0, 1);
      wait_plans_done();
      wait_idle(4'b1111, 2000, "drain wrap");
      drain_step(1024);
      write_ctrl(4'b1111, 0, 0);
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_record(core, at + core, generate_record(core, GENERATE_WORKLOAD, -1));
      finish_stream(4'b1111, "drain");
      decode_stream("drain");

      big_marker = 0;
      stalled_marker = 0;
      long_gap = 0;
      foreach (decoder.items[i]) begin
        if (decoder.items[i].kind == ITEM_LONG && decoder.items[i].count > 255)
          big_marker[decoder.items[i].lane] = 1;
        if (decoder.items[i].kind == ITEM_LONG && decoder.items[i].lane == 1 && decoder.items[i].gap == 65535)
          long_gap = 1;
        if (decoder.items[i].kind == ITEM_LONG && decoder.items[i].gap > 65535) begin
          note($sformatf("drain: lane %0d long marker with gap %0d and %0d drops at trace time %0d", decoder.items[i].lane,
                         decoder.items[i].gap, decoder.items[i].count, decoder.items[i].cycle));
          check(decoder.items[i].count > 0 && decoder.items[i].count < 256,
                $sformatf("drain: lane %0d long marker after the stall counts %0d drops", decoder.items[i].lane,
                          decoder.items[i].count));
          stalled_marker[decoder.items[i].lane] = 1;
        end
        if (decoder.items[i].kind == ITEM_LONG && decoder.items[i].count == 0) begin
          note($sformatf("drain: lane %0d long marker with gap %0d at trace time %0d", decoder.items[i].lane,
                         decoder.items[i].gap, decoder.items[i].cycle));
          check(decoder.items[i].gap == 65535, $sformatf("drain: idle lane %0d long marker after %0d cycles, not 65535",
                                                         decoder.items[i].lane, decoder.items[i].gap));
        end
      end
      check(big_marker == 4'b1111, $sformatf("drain: long markers with more than 255 drops only from lanes %b", big_marker));
      check(long_gap, "drain: no long marker for the idle gap of lane 1");
      check(logs[1].records[idle_last].decoded, "drain: record after the long gap not decoded");
      check(stalled_marker == 4'b1101, $sformatf("drain: long markers with a gap above 65535 from lanes %b, not 1101",
                                                 stalled_marker));
      for (int core = 0; core < 4; core++)
        check(logs[core].records[logs[core].records.size() - 1].decoded,
              $sformatf("drain: lane %0d record after the stall not decoded", core));
      check_drops(4'b1111, "drain");

      // Check the restart that each lane wrote in its first free slot after the wrap release
      for (int lane = 0; lane < 4; lane++) begin
        restart_item = -1;
        marker = -1;
        foreach (decoder.items[i])
          if (decoder.items[i].lane == lane && restart_item < 0) begin
            if (decoder.items[i].kind == ITEM_RESTART && decoder.items[i].cycle > release_cycle)
              restart_item = i;
            else
              marker = i;
          end
        if (restart_item < 0 || marker < 0) begin
          fail($sformatf("drain wrap: lane %0d has no restart marker after the release in cycle %0d", lane, release_cycle));
          continue;
        end
        slot = decoder.items[restart_item].cycle - 1;
        note($sformatf("drain wrap: lane %0d restart at trace time %0d behind a long marker of gap %0d and %0d drops",
                       lane, slot + 1, decoder.items[marker].gap, decoder.items[marker].count));
        check(decoder.items[marker].kind == ITEM_LONG && decoder.items[marker].gap == 0 && decoder.items[marker].count > 0
              && decoder.items[marker].count < 256,
              $sformatf("drain wrap: lane %0d restart does not carry the drops of the stall", lane));
        check(slot < release_cycle + 40 && logs[lane].exists(slot) && !logs[lane].records[logs[lane].position[slot]].decoded,
              $sformatf("drain wrap: lane %0d restart at trace time %0d follows no dropped record of the release", lane,
                        slot + 1));
      end

      // Clear each drop counter by its own write alone
      read_drops(drops);
      for (int offset = 'h20; offset < 'h30; offset += 4)
        reg_set(14'h2000 + 14'(offset), 0);
      for (int lane = 0; lane < 4; lane++) begin
        check(drops[lane] != 0, $sformatf("drain: DROP%0d is 0 before the clear test", lane));
        reg_set(DROP0 + 14'(4 * lane), 32'hFFFF_FFFF);
        for (int other = 0; other < 4; other++)
          reg_expect(DROP0 + 14'(4 * other), 32'hFFFF_FFFF, other <= lane ? 0 : 32'(drops[other]),
                     $sformatf("drain: DROP%0d after writing DROP%0d", other, lane));
      end
    endtask

    // Run overload
    task run_overload();
      longint at;
      longint drops [4];
      int     accepted;
      int     late;

      start_run();
      write_ctrl(4'b1111, 0, 0);
      wait_cycles(20);
      start_draining();
      at = vif.cycle + 10;
      plan_records(0, at, 1000, 1, GENERATE_WORKLOAD);
      for (int core = 1; core < 4; core++)
        for (int i = 0; i < 250; i++) begin
          plan_record(core, at + 4 * i, generate_record(core, GENERATE_WORKLOAD, -1));
          if (core == 1 && i % 5 == 0)
            plan_ignored(core, at + 4 * i + 1);
        end
      for (int core = 0; core < 4; core++)
        plan_record(core, at + 1100 + core, generate_record(core, GENERATE_WORKLOAD, -1));
      wait_plans_done();
      stop_draining();
      finish_stream(4'b1111, "overload");
      decode_stream("overload");
      check_drops(4'b1111, "overload");

      accepted = 0;
      late = 0;
      foreach (logs[0].records[i])
        if (logs[0].records[i].decoded && logs[0].records[i].cycle < at + 1000) begin
          accepted++;
          if (logs[0].records[i].cycle >= at + 500)
            late++;
        end
      read_drops(drops);
      note($sformatf("overload: %0d of 1000 accepted, %0d of the last 500, DROP0 %0d", accepted, late, drops[0]));
      check(late >= 248 && late <= 252, $sformatf("overload: %0d of the last 500 records accepted", late));
      check(drops[0] == 1000 - accepted, $sformatf("overload: DROP0 %0d with %0d accepted", drops[0], accepted));
      for (int lane = 1; lane < 4; lane++)
        check(drops[lane] == 0, $sformatf("overload: lane %0d dropped %0d at half load", lane, drops[lane]));
    endtask

    // Run enable
    task run_enable();
      longint       at;
      longint       rise;
      sent_record_t record;
      bit [31:0]    status;
      longint       restarts[$];
      longint       bist_start;
      int           last;
      longint       stalled_drops [4];
      int           lane_items [3][$];
      int           last_restart;

      start_run();
      write_ctrl(4'b0111, 0, 0);
      wait_cycles(20);
      start_draining();

      // Disable lane 0 with records queued and enable it 10 cycles later
      at = vif.cycle + 10;
      plan_records(0, at, 40, 1, GENERATE_WORKLOAD);
      plan_records(1, at, 400, 2, GENERATE_WORKLOAD);
      wait_until_cycle(at + 40);
      write_ctrl(4'b0110, 0, 0);
      wait_cycles(10);
      write_ctrl(4'b0111, 0, 0);
      plan_records(0, vif.cycle + 6, 150, 2, GENERATE_WORKLOAD);

      // Toggle lane 1 twice within 256 cycles while it traces
      wait_cycles(60);
      write_ctrl(4'b0101, 0, 0);
      wait_cycles(20);
      write_ctrl(4'b0111, 0, 0);
      wait_cycles(80);
      write_ctrl(4'b0101, 0, 0);
      wait_cycles(50);
      write_ctrl(4'b0111, 0, 0);
      wait_plans_done();

      // Re-enable idle lane 2 and repeat its last access
      plan_records(2, vif.cycle + 10, 50, 2, GENERATE_PATTERN, 0);
      wait_plans_done();
      wait_idle(4'b0100, 500, "enable");
      write_ctrl(4'b0011, 0, 0);
      wait_cycles(30);
      write_ctrl(4'b0111, 0, 0);
      last = logs[2].records.size() - 1;
      record = logs[2].records[last];
      record.address = record.address + sources[2].strides[0];
      plan_record(2, vif.cycle + 10, record);
      record.address = record.address + sources[2].strides[0];
      plan_record(2, vif.cycle + 12, record);
      wait_plans_done();

      // Enable lane 3 while BIST runs
      write_ctrl(4'b0000, 0, 0);
      wait_idle(4'b1111, 2000, "enable");
      stop_draining();
      wait_idle(4'b1111, 100, "enable");
      hold_partial_word("enable");
      at = vif.cycle + 4;
      plan_records(3, at, 1800, 2, GENERATE_WORKLOAD);
      reg_write(BIST_CTRL, 1, bist_start);
      track_enable(3, 0, bist_start - 1, bist_start + 2);
      write_ctrl(4'b1000, 0, 0, 4'b1000);
      for (int i = 0; i < 20; i++) begin
        read_status(status);
        check(!status[10], "enable: lane 3 enable driven while BIST owns the macros");
        wait_cycles(100);
      end
      forever begin
        read_status(status);
        if (status[10])
          break;
        check(vif.cycle - bist_start < 8000, "enable: lane 3 never enabled after BIST");
        if (vif.cycle - bist_start >= 8000)
          break;
      end
      rise = vif.cycle;
      track_enable(3, 1, rise - 4, rise + 4);
      reg_expect(BIST_STATUS, 32'h0001_FFFF, 32'h0001_0000, "enable");
      note($sformatf("enable: lane 3 enabled in cycle %0d after BIST", rise));
      start_draining();
      wait_plans_done();

      // Fill every table entry of every lane, read it back, restart and replay
      restart_lanes();
      for (int pass = 0; pass < 2; pass++)
        plan_sweep(pass);
      wait_plans_done();
      restart_lanes();
      for (int pass = 2; pass < 4; pass++)
        plan_sweep(pass);
      wait_plans_done();

      // Restart every lane with writes of the old tables in flight
      // The buffer is read out only between rounds, so that the bursts meet
      // no stall and the control writes reach the lanes while the bursts are
      // still queued. In round R lane N leaves entry 4 R + N of each table in
      // flight, so that every entry is cleared under a late write once.
      stop_draining();
      wait_idle(4'b1111, 5000, "enable", 0);
      drain_all();
      for (int round = 0; round < EPOCH_ROUNDS; round++) begin
        for (int hash = 0; hash < 2; hash++) begin
          at = vif.cycle + 10;
          for (int core = 0; core < 4; core++)
            plan_epoch_burst(core, at, hash, 8'(4 * round + core));
          wait_until_cycle(at + 30);
          write_ctrl(4'b0000, 0, 0);
          wait_cycles(3);
          write_ctrl(4'b1111, 0, 0);
          for (int core = 0; core < 4; core++)
            plan_epoch_check(core, vif.cycle + 6, hash, 8'(4 * round + core));
          wait_plans_done();
          wait_idle(4'b1111, 2000, "enable", 0);
        end
        if (round % 8 == 7) begin
          drain_all();
          note($sformatf("enable: entries up to %0d restarted with a write in flight", 4 * round + 3));
        end
      end
      note($sformatf("enable: %0d entries of each table restarted with a write in flight", 4 * EPOCH_ROUNDS));

      // Disable lanes whose markers wait behind a full buffer
      // Every core offers a record in every cycle until the buffer is full
      // and each lane has dropped more than 255 records. Lanes 0 and 2 are
      // then disabled and enabled again, so that a start restart waits with
      // the drops, and lane 1 keeps its due long marker. Lanes 0 and 1 are
      // disabled before the buffer is read, and their markers must still be
      // written. Lane 2 stays enabled, and its restart must take the long
      // marker's drops along instead of letting the long marker go first.
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 1500, 1, GENERATE_BOTH_MISS);
      forever begin
        read_status(status);
        if (status[5])
          break;
        check(vif.cycle - at < 3000, "enable: buffer never full");
        if (vif.cycle - at >= 3000)
          break;
        wait_cycles(8);
      end
      wait_cycles(400);
      write_ctrl(4'b1010, 0, 0);
      wait_cycles(4);
      write_ctrl(4'b1111, 0, 0);

      // Expect no time for the restarts that wait behind the full FIFOs
      void'(start_times[0].pop_back());
      void'(start_times[2].pop_back());
      wait_cycles(300);
      write_ctrl(4'b1100, 0, 0);
      read_drops(stalled_drops);
      note($sformatf("enable: lanes 0 and 1 disabled behind the full buffer with %0d and %0d drops", stalled_drops[0],
                     stalled_drops[1]));
      wait_cycles(20);
      read_status(status);
      check(status[1:0] == 2'b00, $sformatf("enable: STATUS %h with markers pending in lanes 0 and 1", status));
      wait_plans_done();
      start_draining();
      stop_draining();
      finish_stream(4'b1111, "enable");
      decode_stream("enable");
      check_drops(4'b1111, "enable");

      // Check that the markers pending at the fall were written
      read_drops(stalled_drops);
      for (int lane = 0; lane < 3; lane++) begin
        if (lane < 2)
          check(stalled_drops[lane] == decoder.drops_seen[lane],
                $sformatf("enable: DROP%0d is %0d, the markers in the stream count %0d", lane, stalled_drops[lane],
                          decoder.drops_seen[lane]));
        lane_items[lane].delete();
        foreach (decoder.items[i])
          if (decoder.items[i].lane == lane)
            lane_items[lane].push_back(i);
      end
      if (lane_items[0].size() >= 2) begin
        check(decoder.items[lane_items[0][$]].kind == ITEM_RESTART && decoder.items[lane_items[0][$ - 1]].kind == ITEM_LONG
              && decoder.items[lane_items[0][$ - 1]].count > 255 && decoder.items[lane_items[0][$ - 1]].gap == 0,
              "enable: lane 0 does not end with a long marker of more than 255 drops and its restart marker");
        note($sformatf("enable: lane 0 ends with %0d drops and a restart at trace time %0d",
                       decoder.items[lane_items[0][$ - 1]].count, decoder.items[lane_items[0][$]].cycle));
      end
      if (lane_items[1].size() >= 1) begin
        check(decoder.items[lane_items[1][$]].kind == ITEM_LONG && decoder.items[lane_items[1][$]].count > 255,
              "enable: lane 1 does not end with a long marker of more than 255 drops");
        note($sformatf("enable: lane 1 ends with a long marker of %0d drops", decoder.items[lane_items[1][$]].count));
      end
      last_restart = -1;
      foreach (lane_items[2][k])
        if (decoder.items[lane_items[2][k]].kind == ITEM_RESTART)
          last_restart = k;
      if (last_restart >= 1) begin
        check(decoder.items[lane_items[2][last_restart - 1]].kind == ITEM_LONG
              && decoder.items[lane_items[2][last_restart - 1]].count > 255
              && decoder.items[lane_items[2][last_restart - 1]].gap == 0,
              "enable: lane 2's restart behind the full buffer does not carry more than 255 drops");
        note($sformatf("enable: lane 2 restarts at trace time %0d with %0d drops", decoder.items[lane_items[2][last_restart]].cycle,
                       decoder.items[lane_items[2][last_restart - 1]].count));
      end

      check(decoder.restarts[0] == 5 + 2 * EPOCH_ROUNDS, $sformatf("enable: lane 0 has %0d restarts", decoder.restarts[0]));
      check(decoder.restarts[1] == 5 + 2 * EPOCH_ROUNDS, $sformatf("enable: lane 1 has %0d restarts", decoder.restarts[1]));
      check(decoder.restarts[2] == 5 + 2 * EPOCH_ROUNDS, $sformatf("enable: lane 2 has %0d restarts", decoder.restarts[2]));
      decoder.restart_cycles(3, restarts);
      check(restarts.size() == 3 + 2 * EPOCH_ROUNDS, $sformatf("enable: lane 3 has %0d restarts", restarts.size()));
      if (restarts.size() > 0)
        check(restarts[0] >= rise - 4 && restarts[0] <= rise + 4,
              $sformatf("enable: lane 3 restart at %0d, enable seen rising at %0d", restarts[0], rise));
      check(logs[2].records[last + 1].decoded && logs[2].records[last + 2].decoded,
            "enable: records after the idle re-enable not decoded");
    endtask

    // Disable every lane and enable it again once idle
    task restart_lanes();
      write_ctrl(4'b0000, 0, 0);
      wait_idle(4'b1111, 5000, "restart");
      write_ctrl(4'b1111, 0, 0);
      wait_cycles(20);
    endtask

    // Plan one pass of the table sweep on every lane
    // Pass 0 walks the history of program counter P through all 256
    // difference entries, and after each step counter Q repeats the step,
    // hitting the entry that P wrote. A filler access between them keeps the
    // bypass out of the way, so that the hit must come from a valid entry.
    // Pass 1 does the same for the 256 entries indexed by the PC hash, with
    // the address alone. Passes 2 and 3 repeat P and the hash entries after
    // a restart, where every access must find the tables empty.
    function void plan_sweep(int pass);
      sent_record_t record;
      longint       at;
      bit [31:0]    value;
      bit [7:0]     fold_needed;
      int           slot;
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        if (last_planned[core] + 12 > at)
          at = last_planned[core] + 12;
      for (int core = 0; core < 4; core++) begin
        value = 0;
        slot = 0;
        for (int step = 0; step < 256; step++) begin
          record = '{default: 0};
          record.size = 2'(step % 3);
          record.write = step[0];
          if (pass == 0 || pass == 2) begin
            fold_needed = 8'(step + 1) ^ {step[5:0], 2'b00};
            value += {8'h5A, 8'h5A, 8'h00, fold_needed};
            record.pc = 32'h0080_0000 + (core << 12) + 32'h44;
            record.address = 32'h2000_0000 + (core << 20);
            record.value = value;
          end else begin
            record.pc = 32'h0040_0000 | (step << 2);
            record.address = (pass == 3) ? 0 : 32'h1000_0000 + (core << 20) + (step << 6);
            record.value = 0;
          end
          plan_record(core, at + 12 * slot, record);
          slot++;
          if (pass < 2) begin
            plan_record(core, at + 12 * slot, filler_record(core));
            slot++;
            if (pass == 0)
              record.pc = 32'h0090_0000 + (core << 12) + 32'h88;
            plan_record(core, at + 12 * slot, record);
            slot++;
          end
        end
      end
    endfunction

    function sent_record_t filler_record(int core);
      sent_record_t record;
      record = '{default: 0};
      record.pc = 32'h00A0_0000 + (core << 12) + 32'hCC;
      record.address = 32'h3000_0000;
      record.value = 32'h0000_0F00;
      return record;
    endfunction

    // Plan a burst that a restart interrupts
    // The burst steps one program counter's value by a difference whose
    // history settles on the chosen entry, so that its last accesses write
    // that difference table entry, or repeats the address and value of a
    // counter that hashes to the chosen entry. The records after the restart
    // queue behind the burst, so the first of them, which clears the tables,
    // follows the last old access while that one still writes. The later
    // ones reach the same entry and must find it empty.
    function void plan_epoch_burst(int core, longint at, bit hash, bit [7:0] entry);
      sent_record_t record;
      for (int i = 0; i < 30; i++) begin
        record = '{default: 0};
        record.pc = hash ? pc_with_hash(32'h00B0_0000 + (core << 12), entry) : 32'h00C0_0000 + (core << 12);
        record.address = 32'h4000_0000 + (core << 20) + (hash ? 0 : (i << 8));
        record.value = hash ? epoch_step(core) : settling_step(entry) * (i + 1);
        plan_record(core, at + i, record);
      end
    endfunction

    // Plan the accesses that must find the entry empty
    // A counter with empty tables steps its value by the same difference,
    // so its history reaches the entry within five accesses.
    function void plan_epoch_check(int core, longint at, bit hash, bit [7:0] entry);
      sent_record_t record;
      for (int i = 0; i < 6; i++) begin
        record = '{default: 0};
        record.pc = hash ? pc_with_hash(32'h00D0_0000 + (core << 12), entry ^ 8'h80) : 32'h00D0_0000 + (core << 12);
        record.address = 32'h5000_0000 + (core << 20);
        record.value = hash ? epoch_step(core) : settling_step(entry) * (i + 1);
        if (hash && i == 1) begin
          record.pc = pc_with_hash(32'h00B0_0000 + (core << 12), entry);
          record.address = 32'h4000_0000 + (core << 20);
          record.value = epoch_step(core);
        end
        if (!hash || i < 2)
          plan_record(core, at + 2 * i, record);
      end
    endfunction

    function bit [31:0] epoch_step(int core);
      return 32'h1357_0000 + core;
    endfunction

    // Choose a difference whose history settles on the entry
    // Repeating a difference d gives the history fixed point h with
    // h = {h[5:0], 2'b00} ^ fold(d), so fold(d) must be h ^ (h << 2). The
    // upper bytes 13 and 57 fold to 44, which the low byte cancels.
    function bit [31:0] settling_step(bit [7:0] entry);
      bit [7:0] needed;
      needed = entry ^ (entry << 2);
      return {8'h13, 8'h57, 8'h00, needed ^ 8'h44};
    endfunction

    // Replace the hashed bits of a counter so that it hashes to the entry
    function bit [31:0] pc_with_hash(bit [31:0] base, bit [7:0] entry);
      base[9:2] = 0;
      base[9:2] = entry ^ pc_hash(base);
      return base;
    endfunction

    // Run timing
    task run_timing();
      longint       at;
      longint       store [3];
      sent_record_t record;
      bit [31:0]    status;
      longint       done;
      longint       restarts[$];
      int           store_item;
      int           load_item;
      int           last_drop;
      int           last_data;

      start_run();
      write_ctrl(4'b0011, 0, 0);
      wait_cycles(20);
      start_draining();

      // Store behind a queue on core 0, load on idle core 1
      // Records offered every cycle queue at half that rate, so 28 of them leave 14 queued in the 15-entry FIFO.
      for (int round = 0; round < 3; round++) begin
        at = vif.cycle + 10;
        plan_records(0, at, 28, 1, GENERATE_WORKLOAD);
        store[round] = at + 28 + round;
        record = generate_record(0, GENERATE_WORKLOAD, -1);
        record.write = 1;
        plan_record(0, store[round], record);
        record.write = 0;
        record.pc = sources[1].pcs[0];
        plan_record(1, store[round] + 5, record);
        wait_plans_done();
        wait_idle(4'b0011, 500, "timing");
      end

      // Queue restart markers behind a full buffer
      // Lane 2 fills the buffer. Lanes 0, 1 and 3 are enabled behind it and
      // offer more records than they can hold, so that drops are still
      // pending when their FIFOs have emptied.
      stop_draining();
      write_ctrl(4'b0100, 0, 0);
      wait_idle(4'b1011, 500, "timing", 0);
      wait_cycles(20);
      at = vif.cycle + 10;
      plan_records(2, at, 2400, 1, GENERATE_BOTH_MISS);
      forever begin
        read_status(status);
        if (status[5])
          break;
        check(vif.cycle - at < 3000, "timing: buffer never full");
        if (vif.cycle - at >= 3000)
          break;
        wait_cycles(8);
      end
      write_ctrl(4'b1111, 0, 0);
      done = vif.cycle;
      plan_records(0, vif.cycle + 12, 30, 2, GENERATE_PATTERN);
      plan_records(1, vif.cycle + 13, 30, 2, GENERATE_PATTERN);
      plan_records(3, vif.cycle + 14, 30, 2, GENERATE_PATTERN);
      wait_cycles(1500);

      // Check that lanes with outputs waiting are not idle
      read_status(status);
      check(status[5] && status[3:0] == 4'b0000,
            $sformatf("timing: STATUS %h with lanes 0, 1 and 3 waiting for buffer room", status));
      start_draining();
      wait_plans_done();
      wait_idle(4'b1111, 20000, "timing", 0);
      for (int core = 0; core < 4; core++)
        plan_record(core, vif.cycle + 10 + core, generate_record(core, GENERATE_PATTERN, -1));
      wait_plans_done();
      stop_draining();
      finish_stream(4'b1111, "timing");
      decode_stream("timing");
      check_drops(4'b1111, "timing");

      for (int round = 0; round < 3; round++) begin
        check(logs[0].records[logs[0].position[store[round]]].decoded, $sformatf("timing: store of round %0d lost", round));
        check(logs[1].records[logs[1].position[store[round] + 5]].decoded, $sformatf("timing: load of round %0d lost", round));
        store_item = -1;
        load_item = -1;
        foreach (decoder.items[i]) begin
          if (decoder.items[i].kind == ITEM_DATA && decoder.items[i].lane == 0 && decoder.items[i].cycle == store[round])
            store_item = i;
          if (decoder.items[i].kind == ITEM_DATA && decoder.items[i].lane == 1 && decoder.items[i].cycle == store[round] + 5)
            load_item = i;
        end
        note($sformatf("timing: store at %0d is item %0d, load at %0d is item %0d", store[round], store_item,
                       store[round] + 5, load_item));
      end

      // Check the restart times and the drops carried into empty FIFOs
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == 2)
          continue;
        decoder.restart_cycles(lane, restarts);
        check(restarts.size() == (lane == 3 ? 1 : 2), $sformatf("timing: lane %0d has %0d restarts", lane, restarts.size()));
        if (restarts.size() > 0) begin
          note($sformatf("timing: lane %0d restart at trace time %0d, enable written in cycle %0d", lane,
                         restarts[restarts.size() - 1], done));
          check(restarts[restarts.size() - 1] >= done - 1 && restarts[restarts.size() - 1] <= done + 8,
                $sformatf("timing: lane %0d restart marker carries %0d, enable written in cycle %0d", lane,
                          restarts[restarts.size() - 1], done));
        end
        last_drop = -1;
        last_data = -1;
        foreach (decoder.items[i])
          if (decoder.items[i].lane == lane) begin
            if (decoder.items[i].kind == ITEM_DATA)
              last_data = i;
            else if (decoder.items[i].kind == ITEM_DROP)
              last_drop = i;
          end
        check(last_drop >= 0 && last_drop < last_data && logs[lane].records[logs[lane].records.size() - 1].decoded,
              $sformatf("timing: lane %0d's last record does not carry the drops behind the full buffer", lane));
      end
    endtask

    // Run contention
    task run_contention();
      longint      at;
      bit [31:0]   pointer;
      bus_op_t     ops[$];
      bus_result_t results[$];
      int          sample_word[$];
      int          sample_half[$];
      bit [31:0]   sample_data[$];
      bit [63:0]   words[$];
      longint      first_bit;
      longint      last_bit;
      int          prefix[int];
      int          matching;
      bit [31:0]   final_half;
      bit [31:0]   status;
      longint      cycles_seen;
      longint      start;
      bus_result_t bist_results[$];
      int          groups;
      int          carried;
      int          alone;
      longint      remaining;
      int          moves;
      bit [63:0]   moved_words[$];
      longint      moved_last_bit;

      start_run();
      write_ctrl(4'b1111, 0, 1);
      wait_cycles(20);

      // Read the word being packed at full load
      // One long record ahead of the traffic shifts every later item, so
      // that the first items of segments 0 and 1 start at different bits.
      at = vif.cycle + 10;
      plan_record(0, at - 4, generate_record(0, GENERATE_BOTH_MISS, -1));
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 1200, 2, GENERATE_HITS);
      wait_cycles(200);
      buffer_reads = 0;
      buffer_reads_waited = 0;
      buffer_most_waits = 0;
      for (int burst = 0; burst < 16; burst++) begin
        reg_read(WR_PTR, pointer);
        ops.delete();
        for (int i = 0; i < 24; i++)
          ops.push_back(read_op(14'(8 * (pointer[10:0] % 1024) + 4 * ((i / 2) % 2))));
        bus_run(ops, results);
        foreach (results[i]) begin
          sample_word.push_back(pointer[10:0]);
          sample_half.push_back((i / 2) % 2);
          sample_data.push_back(results[i].data);
        end
        wait_cycles(20);
      end
      note($sformatf("contention: %0d buffer reads, %0d waited for the packer, at most %0d wait states",
                     buffer_reads, buffer_reads_waited, buffer_most_waits));
      wait_plans_done();
      write_ctrl(4'b0000, 0, 1);
      wait_idle(4'b1111, 2000, "contention");

      // Decode and compare the reads with the final words
      read_window(words, first_bit, last_bit, "contention");
      decoder.expect_complete = 1;
      decoder.decode(words, first_bit, last_bit);
      decoder.report("contention");
      foreach (sample_word[i]) begin
        final_half = words[sample_word[i]][32 * sample_half[i] +: 32];
        matching = 0;
        while (matching < 32 && final_half[matching] == sample_data[i][matching])
          matching++;
        if (prefix.exists(2 * sample_word[i] + sample_half[i]))
          check(matching >= prefix[2 * sample_word[i] + sample_half[i]],
                $sformatf("contention: read of word %0d lost bits it had shown before", sample_word[i]));
        prefix[2 * sample_word[i] + sample_half[i]] = matching;
      end
      learn_segments(window_start, last_bit);
      decoder.check_pulses("contention", 4'b1111, groups, carried, alone);
      note($sformatf("contention: %0d restart pulses, %0d restarts carried by a record, %0d written on their own",
                     groups, carried, alone));

      // Bring lane 0 to the last bits before word RD_PTR + 1024
      // Long records approach the word, and records of at most 59 bits then
      // leave fewer than 85 bits, so that the next record with a gap of 16
      // or more, an 85- or 93-bit item, must reach that word.
      write_ctrl(4'b0001, 0, 1);
      wait_cycles(10);
      forever begin
        reg_read(WR_PTR, pointer);
        remaining = 1024 * 64 - longint'((int'(pointer[10:0]) - window_pointer + 2048) % 2048) * 64 - pointer[21:16];
        if (remaining < 85)
          break;
        at = vif.cycle + 20;
        if (remaining >= 300)
          plan_records(0, at, int'((remaining - 200) / 93), 2, GENERATE_BOTH_MISS);
        else
          plan_record(0, at, sources[0].address_miss(1));
        wait_plans_done();
        wait_idle(4'b0001, 500, "contention");
      end
      note($sformatf("contention: WR_PTR %0d + %0d bits, %0d bits before the move of RD_PTR %0d", pointer[10:0],
                     pointer[21:16], remaining, window_pointer));

      // Read RD_PTR in every cycle while the last record moves it
      check(segment_first[window_pointer / 128 % 16] != segment_first[(window_pointer / 128 + 1) % 16],
            "contention: the segments on either side of the move start their first items at the same bit");
      at = vif.cycle + 8;
      plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
      wait_until_cycle(at - 1);
      ops.delete();
      for (int i = 0; i < 32; i++)
        ops.push_back(read_op(RD_PTR));
      bus_run(ops, results);
      moves = 0;
      foreach (results[i]) begin
        check_sync(int'(results[i].data[10:0]), int'(results[i].data[23:16]), "contention move", "RD_PTR");
        if (i > 0 && results[i].data[10:0] != results[i - 1].data[10:0]) begin
          moves++;
          note($sformatf("contention: RD_PTR %0d with SYNC %0d read in cycle %0d, %0d with SYNC %0d in cycle %0d",
                         results[i - 1].data[10:0], results[i - 1].data[23:16], results[i - 1].done_cycle,
                         results[i].data[10:0], results[i].data[23:16], results[i].done_cycle));
          check(results[i - 1].data[10:0] == window_pointer && results[i].data[10:0] == (window_pointer + 128) % 2048,
                $sformatf("contention: RD_PTR moved from %0d to %0d", results[i - 1].data[10:0], results[i].data[10:0]));
        end
      end
      check(moves == 1, $sformatf("contention: RD_PTR moved %0d times during 32 reads around the record of cycle %0d", moves, at));

      // Decode from the decode segment of the last read
      wait_idle(4'b0001, 500, "contention");
      write_ctrl(4'b0000, 0, 1);
      wait_idle(4'b1111, 500, "contention");
      decode_window(moved_words, moved_last_bit, "contention moved", 4'b0001, 0);
      check(window_pointer == results[31].data[10:0], $sformatf("contention: RD_PTR %0d after the move, last read %0d",
                                                               window_pointer, results[31].data[10:0]));
      check(logs[0].records[logs[0].records.size() - 1].decoded, "contention: record that moved RD_PTR not decoded");
      check(decoder.data_records[0] > 20, $sformatf("contention: only %0d lane 0 records decode after the move",
                                                    decoder.data_records[0]));
      words.delete();
      read_words(1, 1, words);

      // Start BIST right behind a buffer read
      ops.delete();
      ops.push_back(read_op(14'h0008));
      ops.push_back(write_op(BIST_CTRL, 1));
      ops.push_back(read_op(14'h0010));
      bus_run(ops, bist_results, 1);
      check(!bist_results[0].error && bist_results[0].data == words[0][31:0], "contention: buffer read ahead of BIST wrong");
      check(bist_results[2].error, "contention: buffer read during BIST got no ERROR");
      start = bist_results[1].done_cycle;
      forever begin
        reg_read(BIST_STATUS, status);
        if (status[16] || vif.cycle - start > 8000)
          break;
        wait_cycles(16);
      end
      check(status[16] && status[15:0] == 0 && !status[17], $sformatf("contention: BIST_STATUS %h after a start behind a read", status));
      wait_bist_released("contention");

      // Refuse starts while a disabled lane still drains
      // Starts are requested in eight consecutive cycles, since the packer
      // may be empty between two of the lane's outputs.
      write_ctrl(4'b0001, 0, 0);
      wait_cycles(10);
      at = vif.cycle + 4;
      plan_records(0, at, 40, 1, GENERATE_BOTH_MISS);
      wait_until_cycle(at + 40);
      write_ctrl(4'b0000, 0, 0);
      ops.delete();
      for (int i = 0; i < 8; i++)
        ops.push_back(write_op(BIST_CTRL, 1));
      ops.push_back(read_op(STATUS));
      ops.push_back(read_op(BIST_STATUS));
      bus_run(ops, results);
      check(!results[8].data[0], "contention: lane 0 idle too early for the test");
      check(results[9].data[17] && !results[9].data[18],
            $sformatf("contention: BIST_STATUS %h after starts while lane 0 drains", results[9].data));

      // Refuse a start after a full stop until the lanes are flushed
      write_ctrl(4'b1111, 0, 0);
      wait_cycles(10);
      at = vif.cycle + 4;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 900, 2, GENERATE_BOTH_MISS);
      wait_plans_done();
      read_status(status);
      check(status[5], "contention: buffer not full");
      write_ctrl(4'b0000, 0, 0);
      wait_cycles(10);
      reg_set(BIST_CTRL, 1);
      reg_expect(BIST_STATUS, 32'h0006_0000, 32'h0002_0000, "contention: start after a full stop");
      write_ctrl(4'b0000, 1, 0);
      wait_idle(4'b1111, 500, "contention", 0);
      reg_expect(STATUS, 32'h30, 32'h20, "contention: full stop after flush");
      reg_set(BIST_CTRL, 1);
      reg_expect(BIST_STATUS, 32'h0006_0000, 32'h0002_0000, "contention: start with the packer full");
      reg_read(WR_PTR, pointer);
      reg_set(RD_PTR, pointer[10:0]);
      wait_idle(4'b1111, 500, "contention");
      reg_read(WR_PTR, pointer);
      reg_set(RD_PTR, pointer[10:0]);
      write_ctrl(4'b0000, 0, 0);
      run_bist(status, cycles_seen, "contention");
      check(status[15:0] == 0 && !status[17], $sformatf("contention: BIST_STATUS %h after flush", status));
      wait_bist_released("contention");
    endtask

    // Count the drop interrupt cases that pass
    int drop_cases;
    int drop_case_errors;

    function void begin_drop_case();
      drop_case_errors = errors;
    endfunction

    function void end_drop_case(string name);
      if (errors == drop_case_errors) begin
        drop_cases++;
        note($sformatf("drop interrupt: %s passed", name));
      end
    endfunction

    // Check irq against IRQ_STATUS and an IRQ_ENABLE value
    task check_irq(bit [2:0] enable, string what);
      bit [31:0] status;
      reg_set(IRQ_ENABLE, enable);
      reg_read(IRQ_STATUS, status);
      wait_cycles(1);
      check(vif.irq === |(status[2:0] & enable),
            $sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, vif.irq, status[2:0], enable));
    endtask

    // Run register reads, or a write and a read, from a chosen address phase on
    task bus_run_at(input longint at, input bus_op_t ops[$], output bus_result_t results[$], input string what);
      wait_until_cycle(at - 1);
      bus_run(ops, results);
      check(results[0].address_cycle == at, $sformatf("%s: address phase in cycle %0d, planned for %0d", what,
                                                      results[0].address_cycle, at));
    endtask

    // Find the cycle after a drop in which a register first reads a new value
    // Lane 0's FIFO is full, so the record offered in cycle at is dropped.
    task drop_seen_after(bit [13:0] address, bit [31:0] mask, output int delay);
      bus_op_t     ops[$];
      bus_result_t results[$];
      bit [31:0]   earlier;
      longint      at;
      reg_read(address, earlier);
      at = vif.cycle + 10;
      plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
      for (int i = 0; i < 10; i++)
        ops.push_back(read_op(address));
      bus_run_at(at, ops, results, "drop interrupt edge");
      delay = -1;
      foreach (results[i])
        if (delay < 0 && ((results[i].data ^ earlier) & mask) != 0)
          delay = int'(results[i].done_cycle - at);
    endtask

    // Clear IRQ_STATUS[2] in the data phase a chosen number of cycles after a dropped record, and read it back
    task clear_after_drop(input int delay, output bit seen);
      bus_op_t     ops[$];
      bus_result_t results[$];
      longint      at;
      at = vif.cycle + 10;
      plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
      ops.push_back(write_op(IRQ_STATUS, 4));
      ops.push_back(read_op(IRQ_STATUS));
      bus_run_at(at + delay - 1, ops, results, "drop interrupt clear");
      seen = results[1].data[2];
    endtask

    // Check the drop interrupt behind the full buffer
    // Every lane's FIFO is full and the packer stopped, so a record offered
    // is dropped at once, and a disabled lane's outputs wait until the flush
    // discards them. Bit 1 of IRQ_STATUS is held from the march at the start
    // of the run.
    task drop_interrupt_cases();
      longint      earlier [4];
      longint      later [4];
      bit [3:0]    enables;
      int          status_delay;
      int          count_delay;
      bit          seen;
      bus_op_t     ops[$];
      bus_result_t results[$];
      bit [31:0]   buffer_high[$];
      bit [31:0]   buffer_low[$];
      int          zero_bits;

      wait_plans_done();
      for (int core = 0; core < 4; core++)
        plan_records(core, vif.cycle + 10, 20, 1, GENERATE_BOTH_MISS);
      wait_plans_done();
      wait_cycles(10);
      reg_expect(STATUS, 32'h2F, 32'h20, "drop interrupt: every lane waits for buffer room");

      // Clear bit 2 with bit 1 set
      begin_drop_case();
      reg_expect(IRQ_STATUS, 32'h7, 32'h6, "drop interrupt: after the drops and the march");
      reg_set(IRQ_STATUS, 4);
      reg_expect(IRQ_STATUS, 32'h7, 32'h2, "drop interrupt: write of bit 2");
      end_drop_case("write of bit 2 leaves bit 1");

      // Drop one record in each lane alone
      for (int lane = 0; lane < 4; lane++) begin
        begin_drop_case();
        reg_set(IRQ_STATUS, 4);
        read_drops(earlier);
        wait_cycles(10);
        reg_expect(IRQ_STATUS, 32'h4, 32'h0, $sformatf("drop interrupt: lane %0d before its drop", lane));
        plan_record(lane, vif.cycle + 4, generate_record(lane, GENERATE_BOTH_MISS, -1));
        wait_plans_done();
        wait_cycles(6);
        reg_expect(IRQ_STATUS, 32'h4, 32'h4, $sformatf("drop interrupt: lane %0d after its drop", lane));
        read_drops(later);
        for (int other = 0; other < 4; other++)
          check(later[other] == earlier[other] + (other == lane ? 1 : 0),
                $sformatf("drop interrupt: DROP%0d went from %0d to %0d on a drop in lane %0d", other, earlier[other],
                          later[other], lane));
        end_drop_case($sformatf("drop in lane %0d", lane));
      end

      // Clear bit 1 with bit 2 set
      begin_drop_case();
      reg_set(IRQ_STATUS, 2);
      reg_expect(IRQ_STATUS, 32'h7, 32'h4, "drop interrupt: write of bit 1");
      end_drop_case("write of bit 1 leaves bit 2");

      // Leave bit 2 on a write of 0 and on a DROP0 write, then clear it
      begin_drop_case();
      reg_set(IRQ_STATUS, 32'hFFFF_FFFB);
      reg_expect(IRQ_STATUS, 32'h4, 32'h4, "drop interrupt: write with bit 2 at 0");
      reg_set(DROP0, 0);
      reg_expect(DROP0, 32'hFFFF_FFFF, 0, "drop interrupt: DROP0 write");
      reg_expect(IRQ_STATUS, 32'h4, 32'h4, "drop interrupt: DROP0 write");
      reg_set(IRQ_STATUS, 4);
      reg_expect(IRQ_STATUS, 32'h7, 32'h0, "drop interrupt: clear");
      end_drop_case("clear");

      // Find the edge that sets the bit, which must be the one that counts the drop
      begin_drop_case();
      drop_seen_after(IRQ_STATUS, 32'h4, status_delay);
      reg_set(IRQ_STATUS, 4);
      drop_seen_after(DROP0, 32'hFFFF_FFFF, count_delay);
      note($sformatf("drop interrupt: IRQ_STATUS[2] reads 1 %0d cycles and DROP0 counts %0d cycles after the record",
                     status_delay, count_delay));
      check(status_delay > 0 && status_delay == count_delay,
            $sformatf("drop interrupt: IRQ_STATUS[2] set %0d cycles and DROP0 %0d cycles after a dropped record",
                      status_delay, count_delay));
      end_drop_case("set with the drop count");

      // Clear in the cycle of a new drop, and in the cycle after it
      begin_drop_case();
      reg_set(IRQ_STATUS, 4);
      clear_after_drop(status_delay - 1, seen);
      check(seen, "drop interrupt: a clear in the cycle of a new drop cleared the bit");
      clear_after_drop(status_delay, seen);
      check(!seen, "drop interrupt: a clear in the cycle after a drop left the bit set");
      end_drop_case("clear in the cycle of a new drop");

      // Drive irq with the enable on and off
      begin_drop_case();
      reg_set(IRQ_STATUS, 4);
      check_irq(3'b100, "drop interrupt: cleared");
      plan_record(2, vif.cycle + 4, generate_record(2, GENERATE_BOTH_MISS, -1));
      wait_plans_done();
      wait_cycles(6);
      reg_expect(IRQ_STATUS, 32'h7, 32'h4, "drop interrupt: drop for irq");
      check_irq(3'b100, "drop interrupt: enabled");
      check_irq(3'b011, "drop interrupt: disabled, the others enabled");
      check_irq(3'b000, "drop interrupt: nothing enabled");
      check_irq(3'b111, "drop interrupt: everything enabled");
      reg_set(IRQ_STATUS, 4);
      check_irq(3'b111, "drop interrupt: cleared with everything enabled");
      reg_set(IRQ_ENABLE, 0);
      end_drop_case("irq with the enable on and off");

      // Read buffer words between reads of both drop bits, at 1 and then at 0
      // The buffer is full and the packer stopped, so each word must read the
      // same both times, bit 2 of each half included.
      begin_drop_case();
      plan_record(1, vif.cycle + 4, generate_record(1, GENERATE_BOTH_MISS, -1));
      wait_plans_done();
      wait_cycles(6);
      reg_set(IRQ_ENABLE, 4);
      for (int pass = 0; pass < 2; pass++) begin
        ops.delete();
        for (int place = 0; place < 16; place++) begin
          ops.push_back(read_op(IRQ_STATUS));
          ops.push_back(read_op(14'(8 * place + 4 * (place % 2))));
          ops.push_back(read_op(IRQ_ENABLE));
        end
        bus_run(ops, results);
        for (int place = 0; place < 16; place++) begin
          check(results[3 * place].data[2] == !pass && results[3 * place + 2].data[2] == !pass,
                $sformatf("drop interrupt: IRQ_STATUS %h and IRQ_ENABLE %h around buffer read %0d, pass %0d",
                          results[3 * place].data, results[3 * place + 2].data, place, pass));
          if (pass == 0)
            buffer_high.push_back(results[3 * place + 1].data);
          else
            buffer_low.push_back(results[3 * place + 1].data);
        end
        if (pass == 0) begin
          reg_set(IRQ_ENABLE, 0);
          reg_set(IRQ_STATUS, 4);
        end
      end
      zero_bits = 0;
      foreach (buffer_low[i]) begin
        check(buffer_high[i] == buffer_low[i], $sformatf("drop interrupt: buffer read %0d gave %h with both drop bits at 1 and %h at 0",
                                                         i, buffer_high[i], buffer_low[i]));
        zero_bits += !buffer_low[i][2];
      end
      note($sformatf("drop interrupt: %0d of %0d buffer reads have bit 2 at 0", zero_bits, buffer_low.size()));
      check(zero_bits > 0, "drop interrupt: no buffer read with bit 2 at 0");
      end_drop_case("buffer reads between reads of both drop bits");

      // Discard the waiting records of each lane alone
      enables = 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        begin_drop_case();
        reg_set(IRQ_STATUS, 4);
        read_drops(earlier);
        reg_expect(IRQ_STATUS, 32'h4, 32'h0, $sformatf("drop interrupt: lane %0d before its flush", lane));
        enables[lane] = 0;
        write_ctrl(enables, 1, 0);
        wait_idle(4'(1 << lane), 500, $sformatf("drop interrupt: flush of lane %0d", lane), 0);
        write_ctrl(enables, 0, 0);
        reg_expect(IRQ_STATUS, 32'h4, 32'h4, $sformatf("drop interrupt: lane %0d after its flush", lane));
        read_drops(later);
        for (int other = 0; other < 4; other++)
          check(other == lane ? later[other] > earlier[other] : later[other] == earlier[other],
                $sformatf("drop interrupt: DROP%0d went from %0d to %0d on a flush of lane %0d", other, earlier[other],
                          later[other], lane));
        end_drop_case($sformatf("flush discard of records in lane %0d", lane));
      end

      // Discard a start restart marker alone
      // Lane 3 is enabled for one cycle with no record offered, and the next
      // write disables it and sets the flush. Its restart entry is the only
      // one that it writes, and the merge discards its markers as they come,
      // whatever room the staging ring has left.
      begin_drop_case();
      reg_set(IRQ_STATUS, 4);
      read_drops(earlier);
      reg_expect(IRQ_STATUS, 32'h4, 32'h0, "drop interrupt: lane 3 before its restart");
      ops.push_back(write_op(CTRL, 32'h08));
      ops.push_back(write_op(CTRL, 32'h10));
      bus_run(ops, results);
      wait_cycles(40);
      reg_set(CTRL, 0);
      reg_expect(IRQ_STATUS, 32'h4, 32'h4, "drop interrupt: lane 3's restart discarded");
      read_drops(later);
      note($sformatf("drop interrupt: lane 3's start markers add %0d to DROP3", later[3] - earlier[3]));
      check(later[3] > earlier[3] && later[3] <= earlier[3] + 2,
            $sformatf("drop interrupt: DROP3 went from %0d to %0d on the discard of its start markers", earlier[3], later[3]));
      end_drop_case("flush discard of a marker");

      $display("FIGURE drop_irq_cases %0d", drop_cases);
    endtask

    // Run flush
    task run_flush();
      longint    at;
      bit [31:0] status;
      bit [31:0] data;
      longint    dropped;
      longint    discarded;
      int        queued;
      longint    rise;
      int        first;
      int        decoded;
      bit [63:0] words[$];
      longint    last_bit;
      int        pointer;
      int        sync;
      int        target;
      longint    bist_cycles_seen;
      bit [31:0] enable_values[$] = '{32'h4, 32'h2, 32'h6, 32'h1, 32'h7};

      start_run();
      drop_cases = 0;

      // Check the interrupt bits after reset
      begin_drop_case();
      reg_expect(IRQ_STATUS, 32'h7, 32'h0, "drop interrupt: reset");
      reg_expect(IRQ_ENABLE, 32'h7, 32'h0, "drop interrupt: reset");
      check(vif.irq === 1'b0, "drop interrupt: irq raised after reset");
      end_drop_case("both bits after reset");

      // Set both bits with the record dropped as lane 0's enable rises, then reset again
      begin_drop_case();
      plan_records(0, vif.cycle + 2, 12, 1, GENERATE_BOTH_MISS);
      wait_cycles(4);
      write_ctrl(4'b0001, 0, 0);
      reg_set(IRQ_ENABLE, 4);
      wait_plans_done();
      reg_expect(IRQ_STATUS, 32'h7, 32'h4, "drop interrupt: drop at the rising enable");
      check(vif.irq === 1'b1, "drop interrupt: irq not raised before the reset");
      apply_reset();
      @(negedge vif.clk);
      check(vif.irq === 1'b0, "drop interrupt: irq raised after the reset");
      reg_expect(IRQ_STATUS, 32'h7, 32'h0, "drop interrupt: reset with both bits set");
      reg_expect(IRQ_ENABLE, 32'h7, 32'h0, "drop interrupt: reset with both bits set");
      end_drop_case("both bits after a reset with both set");

      // Write IRQ_ENABLE's bits
      begin_drop_case();
      foreach (enable_values[i]) begin
        reg_set(IRQ_ENABLE, enable_values[i]);
        reg_expect(IRQ_ENABLE, 32'hFFFF_FFFF, enable_values[i], "drop interrupt: IRQ_ENABLE");
      end
      reg_set(IRQ_ENABLE, 0);
      end_drop_case("IRQ_ENABLE writes");

      // Set IRQ_STATUS[1] with a march for the interrupt cases at the end
      run_bist(status, bist_cycles_seen, "flush");
      wait_bist_released("flush");
      reg_expect(IRQ_STATUS, 32'h7, 32'h2, "flush: march done");

      write_ctrl(4'b1111, 0, 0);
      wait_cycles(20);

      // Fill the buffer from lanes 0 and 3
      at = vif.cycle + 10;
      plan_records(0, at, 1400, 2, GENERATE_BOTH_MISS);
      plan_records(3, at + 1, 1400, 2, GENERATE_BOTH_MISS);
      forever begin
        read_status(status);
        if (status[5])
          break;
        check(vif.cycle - at < 3000, "flush: buffer never full");
        if (vif.cycle - at >= 3000)
          break;
        wait_cycles(8);
      end
      wait_cycles(20);
      read_pointer(pointer, sync, "flush");
      keep_queue_sync(0, sync, 1024 * 64);
      note($sformatf("flush: full buffer, RD_PTR %0d, SYNC %0d", pointer, sync));

      // Queue eight records in lanes 1 and 2, and let lane 1 drop more than 255 behind them
      // Lane 1's long marker for the drops waits for a free FIFO slot, which
      // only the flush below gives it, so the flush discards that marker with
      // the queued records.
      first = logs[1].records.size();
      plan_records(1, vif.cycle + 10, 8, 2, GENERATE_PATTERN);
      plan_records(2, vif.cycle + 11, 8, 2, GENERATE_PATTERN);
      plan_records(1, vif.cycle + 30, FLUSH_OVERFLOW, 1, GENERATE_PATTERN);
      wait_plans_done();
      wait_cycles(10);
      reg_expect(STATUS, 32'h26, 32'h20, "flush: lanes 1 and 2 with records waiting");
      reg_read(DROP0 + 4, data);
      dropped = data;
      check(dropped > 255 && dropped < 8 + FLUSH_OVERFLOW,
            $sformatf("flush: DROP1 counts %0d drops of %0d records behind the full buffer", dropped, 8 + FLUSH_OVERFLOW));

      // Disable and flush lane 1
      write_ctrl(4'b1101, 0, 0);
      write_ctrl(4'b1101, 1, 0);
      at = vif.cycle;
      forever begin
        read_status(status);
        if (status[1])
          break;
        check(vif.cycle - at < 500, "flush: lane 1 not idle under flush");
        if (vif.cycle - at >= 500)
          break;
      end
      reg_read(DROP0 + 4, data);
      discarded = data - dropped;
      logs[1].mark_unsure(logs[1].records[first].cycle, logs[1].records[first + 7 + FLUSH_OVERFLOW].cycle);

      // Enable lane 1 while the flush holds it
      write_ctrl(4'b1111, 1, 0, 4'b0010);
      plan_records(1, vif.cycle + 5, 20, 2, GENERATE_PATTERN);
      for (int i = 0; i < 10; i++) begin
        read_status(status);
        check(!status[8], "flush: lane 1 enable rose while flush is set");
        wait_cycles(4);
      end
      reg_set(DROP0 + 4, 0);
      write_ctrl(4'b1111, 0, 0, 4'b0010);
      forever begin
        read_status(status);
        if (status[8])
          break;
        check(vif.cycle - at < 2000, "flush: lane 1 never enabled after flush");
        if (vif.cycle - at >= 2000)
          break;
      end
      rise = vif.cycle;
      track_enable(1, 1, rise - 4, rise + 4);
      wait_plans_done();
      plan_records(1, vif.cycle + 10, 20, 2, GENERATE_PATTERN);
      for (int core = 0; core < 4; core++)
        plan_record(core, vif.cycle + 200 + core, generate_record(core, GENERATE_PATTERN, -1));
      start_draining();
      wait_plans_done();
      stop_draining();
      finish_stream(4'b1111, "flush");
      decode_stream("flush");
      check_drops(4'b1101, "flush");
      note($sformatf("flush: first items of segments 0 and 8 at bits %0d and %0d", decoder.first_item(0),
                     decoder.first_item(8 * 8192)));

      // Count one discard for each queued record not traced and one for the long marker
      decoded = 0;
      for (int i = first; i < first + 8 + FLUSH_OVERFLOW; i++) begin
        if (logs[1].records[i].decoded) begin
          check(decoded == i - first, "flush: lane 1 records in the stream are not the oldest ones");
          decoded++;
        end
      end
      queued = 8 + FLUSH_OVERFLOW - int'(dropped);
      note($sformatf("flush: lane 1 had %0d records queued, %0d traced, and %0d discards counted with its long marker",
                     queued, decoded, discarded));
      check(discarded == queued - decoded + 1,
            $sformatf("flush: DROP1 counts %0d discards, expected %0d records and the long marker", discarded, queued - decoded));
      check(decoder.restarts[1] == 2, $sformatf("flush: lane 1 has %0d restarts", decoder.restarts[1]));

      // Decode the wrap-mode window from SYNC
      write_ctrl(4'b1111, 0, 1);
      wait_cycles(20);
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 1250, 2, GENERATE_WORKLOAD);
      wait_plans_done();
      wait_idle(4'b1111, 2000, "flush wrap");
      decode_window(words, last_bit, "flush wrap", 4'b1111, 1);
      check(window_pointer != stream_pointer, "flush wrap: RD_PTR never moved");
      for (int lane = 0; lane < 4; lane++)
        check(decoder.data_records[lane] > 50, $sformatf("flush wrap: lane %0d has %0d decodable records", lane, decoder.data_records[lane]));

      // Move RD_PTR into the next segment and decode from the one after
      target = (window_start + 128 + 40) % 2048;
      reg_set(RD_PTR, target);
      read_pointer(pointer, sync, "flush wrap later");
      check(pointer == target, $sformatf("flush wrap later: RD_PTR reads %0d after writing %0d", pointer, target));
      words = words[256:$];
      for (int lane = 0; lane < 4; lane++)
        logs[lane].clear_decoded();
      decoder.decode(words, sync, last_bit - 256 * 64);
      decoder.report("flush wrap later");
      for (int lane = 0; lane < 4; lane++)
        check(decoder.data_records[lane] > 20, $sformatf("flush wrap later: lane %0d has %0d decodable records", lane, decoder.data_records[lane]));

      // Freeze the window by clearing CTRL.wrap with the lanes tracing
      // RD_PTR is put on a segment start first. The packer then stops 1,024
      // words on, where the segment eight on begins and its first item
      // waits, and SYNC must still give the first item of RD_PTR's segment.
      target = (window_start + 128) % 2048;
      reg_set(RD_PTR, target);
      read_pointer(pointer, sync, "flush freeze");
      write_ctrl(4'b1111, 0, 0);
      at = vif.cycle + 10;
      for (int core = 0; core < 4; core++)
        plan_records(core, at, 600, 2, GENERATE_WORKLOAD);
      forever begin
        read_status(status);
        if (status[5])
          break;
        check(vif.cycle - at < 3000, "flush freeze: buffer never full");
        if (vif.cycle - at >= 3000)
          break;
        wait_cycles(8);
      end
      wait_plans_done();
      read_pointer(pointer, sync, "flush freeze");
      note($sformatf("flush freeze: full buffer with RD_PTR %0d and SYNC %0d", pointer, sync));
      check(pointer == target, $sformatf("flush freeze: RD_PTR %0d, expected %0d", pointer, target));
      decoder.cut_allowed = 1;
      decode_window(words, last_bit, "flush freeze", 4'b1111, 0);
      decoder.cut_allowed = 0;
      for (int lane = 0; lane < 4; lane++)
        check(decoder.data_records[lane] > 50, $sformatf("flush freeze: lane %0d has %0d decodable records", lane, decoder.data_records[lane]));

      drop_interrupt_cases();
    endtask

    // Read words until the lanes and the packer are idle and every full word is read
    task drain_until_idle(bit [3:0] lanes, string what);
      bit [31:0] status;
      bit [31:0] pointer;
      longint    start;
      start = vif.cycle;
      forever begin
        drain_step(1024);
        read_status(status);
        if ((status[3:0] & lanes) == lanes && status[4]) begin
          reg_read(WR_PTR, pointer);
          if (pointer[10:0] == stream_pointer)
            break;
        end
        if (vif.cycle - start > 20000) begin
          fail($sformatf("%s: lanes %b and packer not idle after 20000 cycles (STATUS %h)", what, lanes, status));
          break;
        end
      end
    endtask

    // Run a march that must pass, from a start behind the reads that the specification asks for
    task march_after_reads(bit [3:0] lanes, string what);
      bit [31:0] status;
      longint    cycles_seen;
      drain_until_idle(lanes, what);
      hold_partial_word(what);
      run_bist(status, cycles_seen, what);
      check(status[16] && status[15:0] == 0 && !status[17],
            $sformatf("%s: march ends with BIST_STATUS %h", what, status));
      wait_bist_released(what);
    endtask

    // Finish a march that a start began
    task finish_march(string what);
      bit [31:0] status;
      longint    start;
      start = vif.cycle;
      forever begin
        reg_read(BIST_STATUS, status);
        if (status[16] || vif.cycle - start > 8000)
          break;
        wait_cycles(16);
      end
      check(status[16], $sformatf("%s: BIST not done after 8000 cycles (BIST_STATUS %h)", what, status));
      wait_bist_released(what);
    endtask

    // Start BIST right behind a lane's last entry, the second part of the bist run
    // A start is refused while a lane has sampled a record or its rising
    // enable in the cycle before the start's data phase. Case A offers lane 0
    // a record in the data phase of the write that disables it, with the start
    // right behind; case B raises lane 1's enable for one cycle while the
    // lane holds drops for its start restart, with the start right behind.
    // In each case every full word is read before the start, as the
    // specification asks, and the whole stream from reset is decoded at the
    // end, so that a record, marker or partial word lost to the march fails.
    task run_bist_start();
      bus_op_t     ops[$];
      bus_result_t results[$];
      longint      at;
      longint      first;
      longint      second;
      longint      drops [4];

      start_run();

      // Case A: the record in the disabling write's data phase
      write_ctrl(4'b0001, 0, 0);
      at = vif.cycle + 10;
      plan_records(0, at, 24, 3, GENERATE_BOTH_MISS);
      wait_plans_done();
      drain_until_idle(4'b0001, "bist_start A");
      hold_partial_word("bist_start A");
      at = vif.cycle + 10;
      plan_record(0, at, generate_record(0, GENERATE_BOTH_MISS, -1));
      wait_until_cycle(at - 2);
      ops.delete();
      ops.push_back(write_op(CTRL, 0));
      ops.push_back(write_op(BIST_CTRL, 1));
      ops.push_back(read_op(BIST_STATUS));
      bus_run(ops, results);
      ctrl_enables = 0;
      track_enable(0, 0, at + 1, at + 1);
      check(results[0].done_cycle == at,
            $sformatf("bist_start A: the CTRL write's data phase is cycle %0d, the record's %0d", results[0].done_cycle, at));
      note($sformatf("bist_start A: start behind the record in the disabling write's data phase is %s (BIST_STATUS %h)",
                     results[2].data[18] ? "accepted" : "refused", results[2].data));
      check(results[2].data[17] && !results[2].data[18],
            $sformatf("bist_start A: start one cycle after lane 0 sampled a record, BIST_STATUS %h, expected refused",
                      results[2].data));
      if (results[2].data[18])
        finish_march("bist_start A");
      else
        march_after_reads(4'b1111, "bist_start A");

      // Case B: lane 1 enabled for one cycle while it holds drops
      write_ctrl(4'b0010, 0, 0);
      fill_buffer(4'b0010, "bist_start B");
      at = vif.cycle + 10;
      plan_records(1, at, 40, 1, GENERATE_BOTH_MISS);
      wait_plans_done();
      wait_cycles(4);
      write_ctrl(4'b0000, 0, 0);
      drain_until_idle(4'b1111, "bist_start B");
      hold_partial_word("bist_start B");
      read_drops(drops);
      note($sformatf("bist_start B: DROP1 reads %0d before the enable pulse", drops[1]));
      check(drops[1] > 0 && drops[1] <= 255, $sformatf("bist_start B: DROP1 is %0d, expected 1 to 255", drops[1]));
      ops.delete();
      ops.push_back(write_op(CTRL, 32'h2));
      ops.push_back(write_op(CTRL, 0));
      ops.push_back(write_op(BIST_CTRL, 1));
      ops.push_back(read_op(BIST_STATUS));
      bus_run(ops, results);
      first = results[0].done_cycle;
      second = results[1].done_cycle;
      check(second == first + 1, $sformatf("bist_start B: the CTRL writes' data phases are cycles %0d and %0d", first, second));
      track_enable(1, 1, first - 1, first + 4);
      start_times[1].push_back(first + 2);
      track_enable(1, 0, second - 1, second + 4);
      ctrl_enables = 0;
      note($sformatf("bist_start B: start behind a one-cycle enable is %s (BIST_STATUS %h)",
                     results[3].data[18] ? "accepted" : "refused", results[3].data));
      check(results[3].data[17] && !results[3].data[18],
            $sformatf("bist_start B: start one cycle after lane 1 sampled its rising enable, BIST_STATUS %h, expected refused",
                      results[3].data));
      if (results[3].data[18])
        finish_march("bist_start B");
      else
        march_after_reads(4'b1111, "bist_start B");

      // Trace again and decode everything from reset
      write_ctrl(4'b0011, 0, 0);
      at = vif.cycle + 10;
      plan_records(0, at, 30, 2, GENERATE_BOTH_MISS);
      plan_records(1, at + 1, 30, 2, GENERATE_BOTH_MISS);
      finish_stream(4'b1111, "bist_start");
      decode_stream("bist_start");
      check_drops(4'b0011, "bist_start");
      check(decoder.data_records[0] == 24 + 1 + 30,
            $sformatf("bist_start: %0d of %0d lane 0 records decoded", decoder.data_records[0], 24 + 1 + 30));
    endtask

    // Shift with the clock stopped on entry and exit, as the integration guide's Modes give it
    // The clock stops low, test_mode and scan_en rise, and the clock runs at the shift period with scan_in drawn
    // at random before each edge; then the clock stops low again and both fall.
    // On a netlist the chains shift random values into the macros' command registers, which the datasheet's rules
    // do not cover in scan, so the SRAM model's guard and march checks stay off until apply_reset arms them again.
    task scan_shift(int shifts, real shift_period_ns);
      checks_armed = 0;
      vif.clock_stop = 1;
      #(2.0 * period_ns);
      vif.test_mode = 1;
      vif.scan_en = 1;
      vif.scan_in = {random32(), random32()};
      #(period_ns);
      vif.clock_period_ns = shift_period_ns;
      vif.clock_stop = 0;
      for (int shift = 0; shift < shifts; shift++) begin
        @(posedge vif.clk);
        if (shift == shifts - 1)
          vif.clock_stop = 1;
        #(shift_period_ns / 4.0);
        vif.scan_in = {random32(), random32()};
      end
      #(2.0 * shift_period_ns);
      vif.scan_en = 0;
      vif.test_mode = 0;
      #(shift_period_ns);
    endtask

    // Plan records on every core at a share of the cycles
    function void plan_share(longint first, int cycles, int percent);
      for (int core = 0; core < 4; core++)
        for (longint at = first; at < first + cycles; at++)
          if (random_percent(percent))
            plan_record(core, at, generate_record(core, GENERATE_WORKLOAD, -1));
    endfunction

    // Shift and reset, the second part of the reset run
    // All four lanes trace at about 0.3 records a cycle when the clock stops
    // for a shift of 100 cycles at 40 ns. rst_n falls with the clock stopped
    // and stays low for five running cycles. The block then traces again, and
    // its stream from that reset is decoded. The run passes in the
    // specification's terms; the gating checks bound into it must also hold.
    task run_scan_reset();
      longint at;
      start_run();
      write_ctrl(4'b1111, 0, 0);
      at = vif.cycle + 4;
      plan_share(at, 400, 30);
      wait_until_cycle(at + 200);
      note("scan_reset: clock stopped for a shift of 100 cycles at 40 ns");
      scan_shift(100, 40.0);

      // Reset with the clock stopped, then run the clock with rst_n low
      vif.reset_n = 0;
      #(40.0);
      vif.clock_period_ns = period_ns;
      vif.clock_stop = 0;
      fork
        begin
          @(negedge vif.clk);
          #(period_ns / 4.0);
          vif.reset_n = 1;
        end
      join_none
      apply_reset();
      @(negedge vif.clk);
      note("scan_reset: reset released after the shift");

      // Trace from reset
      write_ctrl(4'b1111, 0, 0);
      at = vif.cycle + 10;
      plan_share(at, 400, 30);
      start_draining();
      wait_plans_done();
      stop_draining();
      finish_stream(4'b1111, "scan_reset");
      decode_stream("scan_reset");
      check_drops(4'b1111, "scan_reset");
      for (int lane = 0; lane < 4; lane++)
        check(decoder.data_records[lane] > 60,
              $sformatf("scan_reset: lane %0d has %0d records after the reset", lane, decoder.data_records[lane]));
    endtask

    // Reset during a march, the third part of the reset run
    // The specification's Clocks, reset and modes asks that a reset leave the
    // BIST controller idle. A march is started with the done interrupt
    // enabled, and rst_n falls at one of several points of it: in the four
    // quiet cycles, at the enable, in the march and in the drain. The cut
    // march breaks the SRAM model's guard and march rules, which the
    // datasheet gives for running operation only, so they are off from just
    // before the reset until apply_reset arms them again. After the reset,
    // at the ports: every BIST register and bit reads 0, and for 3,200 cycles,
    // more than a whole march, with the done interrupt enabled and the lanes
    // disabled and idle, BIST_STATUS and STATUS[6] stay 0 and irq stays low.
    // Then all four lanes trace through their SRAMs and the stream, written
    // through the buffer's SRAMs, decodes exactly. Last, a march started
    // afresh runs its whole length of 2,570 cycles, passes, raises the done
    // interrupt, and is seen whole on every macro. +bist_reset_offset=N runs
    // the one reset point N cycles after the start's data phase.
    task run_bist_reset();
      longint    offsets[] = '{1, 5, 1300, 2566};
      longint    offset;
      longint    start;
      longint    released;
      longint    cycles_seen;
      bit [31:0] status;
      bit [31:0] value;
      bit [31:0] counted;
      int        marches_before[string];
      longint    at;
      string     what;
      bit        quiet_broken;

      if ($value$plusargs("bist_reset_offset=%d", offset))
        offsets = '{offset};
      foreach (offsets[i]) begin
        what = $sformatf("bist_reset %0d", offsets[i]);
        start_run();
        reg_set(IRQ_ENABLE, 2);
        reg_write(BIST_CTRL, 1, start);
        wait_until_cycle(start + offsets[i]);
        checks_armed = 0;
        apply_reset();
        @(negedge vif.clk);
        released = vif.cycle;
        note($sformatf("%s: reset released, rst_n fell %0d cycles after the start's data phase", what, offsets[i]));

        // Every BIST bit reads its reset value
        reg_expect(BIST_STATUS, 32'h7_FFFF, 0, what);
        reg_expect(BIST_CYCLES, 32'hFFFF_FFFF, 0, what);
        reg_expect(STATUS, 32'h7FF, 32'h01F, what);
        reg_expect(IRQ_STATUS, 32'h7, 0, what);
        check(vif.irq === 1'b0, $sformatf("%s: irq raised after the reset", what));

        // Nothing of the cut march may follow, with the lanes quiet
        reg_set(IRQ_ENABLE, 2);
        quiet_broken = 0;
        while (vif.cycle < released + 3200) begin
          reg_read(BIST_STATUS, status);
          reg_read(STATUS, value);
          if (!quiet_broken && (status[18:0] != 0 || value[6] || vif.irq !== 1'b0)) begin
            quiet_broken = 1;
            fail($sformatf("%s: %0d cycles after the reset BIST_STATUS %h, STATUS %h, irq %b", what,
                           vif.cycle - released, status, value, vif.irq));
          end
          wait_cycles(16);
        end
        reg_expect(IRQ_STATUS, 32'h7, 0, $sformatf("%s: after %0d quiet cycles", what, vif.cycle - released));
        reg_expect(BIST_CYCLES, 32'hFFFF_FFFF, 0, $sformatf("%s: after %0d quiet cycles", what, vif.cycle - released));

        // All four lanes trace through their tables and the buffer
        write_ctrl(4'b1111, 0, 0);
        at = vif.cycle + 10;
        for (int core = 0; core < 4; core++)
          plan_records(core, at + core, 100, 4, GENERATE_PATTERN);
        finish_stream(4'b1111, what);
        decode_stream(what);
        check_drops(4'b1111, what);
        for (int lane = 0; lane < 4; lane++)
          check(decoder.data_records[lane] == 100,
                $sformatf("%s: %0d of 100 lane %0d records decoded", what, decoder.data_records[lane], lane));

        // A march started afresh runs whole
        write_ctrl(4'b0000, 0, 0);
        wait_idle(4'b1111, 500, what);
        foreach (macro_marches[name])
          marches_before[name] = macro_marches[name];
        run_bist(status, cycles_seen, what);
        reg_read(BIST_CYCLES, counted);
        note($sformatf("%s: the march after the reset ran %0d cycles", what, counted));
        check(counted == 2570, $sformatf("%s: BIST_CYCLES %0d after the march that follows the reset, expected 2570",
                                         what, counted));
        check(status[17:0] == 18'h1_0000, $sformatf("%s: BIST_STATUS %h after the march that follows the reset", what, status));
        check(vif.irq === 1'b1, $sformatf("%s: irq not raised at the done of the march that follows the reset", what));
        reg_expect(IRQ_STATUS, 32'h2, 32'h2, what);
        reg_set(IRQ_STATUS, 2);
        wait_bist_released(what);
        foreach (macro_marches[name])
          check(macro_marches[name] == marches_before[name] + 1,
                $sformatf("%s: %0d whole marches seen on %s after the reset, expected 1", what,
                          macro_marches[name] - marches_before[name], name));
        check(macro_marches.size() == 16, $sformatf("%s: %0d SRAM macros found", what, macro_marches.size()));
      end
    endtask

    // Run one test by name
    task run(string name);
      case (name)
        "workload":   begin watchdog_cycles = 100000; run_workload(); end
        "latency":    begin watchdog_cycles = 220000; run_latency(); end
        "bist":       begin watchdog_cycles = 60000;  run_bist_test(); run_bist_start(); end
        "bist_fault": begin watchdog_cycles = 30000;  run_bist_fault(); end
        "reset":      begin watchdog_cycles = 90000;  run_reset(); run_scan_reset(); run_bist_reset(); end
        "bist_reset": begin watchdog_cycles = 40000;  run_bist_reset(); end
        "offsets":    begin watchdog_cycles = 30000;  run_offsets(); end
        "drain":      begin watchdog_cycles = 240000; run_drain(); end
        "overload":   begin watchdog_cycles = 30000;  run_overload(); end
        "enable":     begin watchdog_cycles = 120000; run_enable(); end
        "timing":     begin watchdog_cycles = 40000;  run_timing(); end
        "contention": begin watchdog_cycles = 100000; run_contention(); end
        "flush":      begin watchdog_cycles = 120000; run_flush(); end
        default: fail($sformatf("unknown run %s", name));
      endcase
    endtask
  endclass

endpackage
