// Trace stream decoder
`timescale 1ns/1ps

package trace_decoder_pkg;

  import trace_tb_pkg::*;
  import trace_model_pkg::*;

  localparam int ITEM_DATA    = 0;
  localparam int ITEM_DROP    = 1;
  localparam int ITEM_RESTART = 2;
  localparam int ITEM_LONG    = 3;

  typedef struct {
    int     lane;
    int     kind;
    longint start;
    int     length;
    longint cycle;
    longint count;
    longint gap;
    int     address_code;
    int     value_code;
    int     delta;
    bit     synced;
  } item_t;

  // Decode the buffer stream against the presented records
  // A data record's trace time selects the presented record, whose program
  // counter stands in for the program flow trace that a real decoder has.
  class stream_decoder;
    core_log    logs[4];
    lane_tables tables[4];
    bit         expect_complete;
    bit         cut_allowed;
    bit         skip_accounting[4];

    bit     synced[4];
    longint now[4];
    bit     anchored[4];
    bit     anchor_restart[4];
    longint anchor[4];
    longint pending[4];
    bit     drop_open[4];
    bit     after_marker[4];
    bit     have_previous[4];
    bit [7:0] previous_index[4];
    bit [7:0] previous_history[4];
    longint previous_cycle[4];

    bit [63:0] words[$];
    longint    end_bit;
    bit        broken;

    item_t     items[$];
    int        data_records[4];
    int        partial_records[4];
    int        restarts[4];
    int        drop_markers[4];
    int        long_markers[4];
    int        gap_zero_records[4];
    longint    drops_seen[4];
    int        address_codes[3];
    int        value_codes[4];
    int        delta_codes[4];
    int        same_index_address[3];
    int        same_index_value[4];
    int        same_history_value[4];
    bit [63:0] both_miss_offsets;

    function new();
      expect_complete = 0;
      cut_allowed = 0;
      for (int lane = 0; lane < 4; lane++) begin
        tables[lane] = new();
        skip_accounting[lane] = 0;
      end
      reset_statistics();
    endfunction

    function void reset_statistics();
      items.delete();
      for (int lane = 0; lane < 4; lane++) begin
        data_records[lane] = 0;
        partial_records[lane] = 0;
        restarts[lane] = 0;
        drop_markers[lane] = 0;
        long_markers[lane] = 0;
        gap_zero_records[lane] = 0;
        drops_seen[lane] = 0;
      end
      address_codes = '{default: 0};
      value_codes = '{default: 0};
      delta_codes = '{default: 0};
      same_index_address = '{default: 0};
      same_index_value = '{default: 0};
      same_history_value = '{default: 0};
      both_miss_offsets = 0;
    endfunction

    // Read stream bits
    // A window that ends at a stopped packer may end inside an item, and
    // with cut_allowed set decoding then stops there.
    function bit get_bit(longint position);
      if (position < 0 || position >= end_bit) begin
        if (!broken && !cut_allowed)
          fail($sformatf("decoder: item runs past the end of the stream at bit %0d", position));
        broken = 1;
        return 0;
      end
      return words[position / 64][position % 64];
    endfunction

    function bit [63:0] get_field(longint position, int count);
      bit [63:0] value;
      value = 0;
      for (int i = 0; i < count; i++)
        value[i] = get_bit(position + i);
      return value;
    endfunction

    // Decode a window of the stream
    // Lane state starts unsynced, and each lane is decoded in full from its
    // first restart marker in the window on.
    function void decode(bit [63:0] stream[$], longint first_bit, longint last_bit);
      longint position;
      reset_statistics();
      words = stream;
      end_bit = last_bit;
      broken = 0;
      for (int lane = 0; lane < 4; lane++) begin
        synced[lane] = 0;
        anchored[lane] = 0;
        pending[lane] = 0;
        drop_open[lane] = 0;
        after_marker[lane] = 0;
        have_previous[lane] = 0;
        tables[lane].clear();
      end
      position = first_bit;
      while (position < end_bit && !broken)
        position = decode_item(position);
      if (!broken && !cut_allowed && position != end_bit)
        fail($sformatf("decoder: stream ends at bit %0d inside an item that began earlier", end_bit));
      for (int lane = 0; lane < 4; lane++)
        if (drop_open[lane] && !cut_allowed)
          fail($sformatf("decoder: lane %0d ends with a drop marker and no record", lane));
    endfunction

    function longint decode_item(longint start);
      longint    position;
      int        lane;
      int        delta;
      int        delta_kind;
      bit [1:0]  size;
      bit        write;
      int        address_code;
      int        value_code;
      bit [31:0] address;
      bit [31:0] value;
      int        kind;
      item_t     item;

      // Parse the tag
      position = start;
      lane = int'(get_field(position, 2));
      position += 2;
      if (!get_bit(position)) begin
        delta = 2;
        delta_kind = 0;
        position += 1;
      end else if (!get_bit(position + 1)) begin
        delta = int'(get_field(position + 2, 4));
        delta_kind = 1;
        position += 6;
        check(delta != 2, $sformatf("decoder: lane %0d delta 2 coded in 6 bits at bit %0d", lane, start));
      end else if (!get_bit(position + 2)) begin
        delta = int'(get_field(position + 3, 8));
        delta_kind = 2;
        position += 11;
        check(delta >= 16, $sformatf("decoder: lane %0d delta %0d coded in 11 bits at bit %0d", lane, delta, start));
      end else begin
        delta = int'(get_field(position + 3, 16));
        delta_kind = 3;
        position += 19;
        check(delta >= 256, $sformatf("decoder: lane %0d delta %0d coded in 19 bits at bit %0d", lane, delta, start));
      end
      delta_codes[delta_kind]++;

      item = '{default: 0};
      item.lane = lane;
      item.start = start;
      item.delta = delta;
      item.synced = synced[lane];

      // Parse the record
      size = 2'(get_field(position, 2));
      if (size != 3) begin
        write = get_bit(position + 2);
        position += 3;
        address = 0;
        if (!get_bit(position)) begin
          address_code = 0;
          position += 1;
        end else if (!get_bit(position + 1)) begin
          address_code = 1;
          position += 2;
        end else begin
          address_code = 2;
          address = 32'(get_field(position + 2, 32));
          position += 34;
        end
        value = 0;
        if (!get_bit(position)) begin
          value_code = 0;
          position += 1;
        end else if (!get_bit(position + 1)) begin
          value_code = 1;
          position += 2;
        end else if (!get_bit(position + 2)) begin
          value_code = 2;
          position += 3;
        end else begin
          value_code = 3;
          value = 32'(get_field(position + 3, 32));
          position += 35;
        end
        if (broken)
          return position;
        item.kind = ITEM_DATA;
        item.address_code = address_code;
        item.value_code = value_code;
        if (address_code == 2 && value_code == 3)
          both_miss_offsets[start % 64] = 1;
        data_record(item, size, write, address, value);
      end else begin
        kind = int'(get_field(position + 2, 2));
        position += 4;
        if (kind == 0) begin
          item.kind = ITEM_DROP;
          item.count = longint'(get_field(position, 8));
          position += 8;
          if (broken)
            return position;
          drop_marker(item);
        end else if (kind == 1) begin
          item.kind = ITEM_RESTART;
          item.cycle = longint'(get_field(position, 40));
          position += 40;
          if (broken)
            return position;
          restart_marker(item);
        end else if (kind == 2) begin
          item.kind = ITEM_LONG;
          item.count = longint'(get_field(position, 40));
          item.cycle = longint'({get_field(position + 40, 24), 16'(delta)});
          position += 64;
          if (broken)
            return position;
          long_marker(item);
        end else begin
          fail($sformatf("decoder: marker type 3 from lane %0d at bit %0d", lane, start));
          broken = 1;
          return position;
        end
      end
      item.length = int'(position - start);
      items[items.size() - 1].length = item.length;
      return position;
    endfunction

    // Check a data record
    function void data_record(item_t item, bit [1:0] size, bit write, bit [31:0] address,
                              bit [31:0] value);
      int           lane;
      longint       cycle;
      sent_record_t sent;
      int           slot;
      bit [7:0]     index;
      bit [7:0]     hist;
      int           expected_address_code;
      int           expected_value_code;
      bit [31:0]    decoded_address;
      bit [31:0]    decoded_value;
      int           sure;
      int           unsure;

      lane = item.lane;
      drop_open[lane] = 0;
      address_codes[item.address_code]++;
      value_codes[item.value_code]++;
      if (!synced[lane]) begin
        partial_records[lane]++;
        items.push_back(item);
        if (expect_complete)
          fail($sformatf("decoder: lane %0d data record before its first restart at bit %0d", lane, item.start));
        return;
      end

      // Allow gap 0 only right after a restart or long marker
      if (item.delta == 0) begin
        gap_zero_records[lane]++;
        if (!after_marker[lane])
          fail($sformatf("decoder: lane %0d data record with gap 0 at bit %0d follows no marker", lane, item.start));
      end
      after_marker[lane] = 0;

      // Find the presented record
      now[lane] += item.delta;
      cycle = now[lane];
      item.cycle = cycle;
      items.push_back(item);
      data_records[lane]++;
      if (!logs[lane].exists(cycle)) begin
        fail($sformatf("decoder: lane %0d record at trace time %0d (bit %0d) matches no presented record",
                       lane, cycle, item.start));
        broken = 1;
        return;
      end
      slot = logs[lane].position[cycle];
      sent = logs[lane].records[slot];
      if (sent.status == IGNORED)
        fail($sformatf("decoder: lane %0d record at trace time %0d should have been ignored", lane, cycle));
      if (sent.decoded)
        fail($sformatf("decoder: lane %0d record at trace time %0d decoded twice", lane, cycle));
      logs[lane].records[slot].decoded = 1;

      // Rebuild the fields from the tables
      index = pc_hash(sent.pc);
      hist = tables[lane].history[index];
      expected_address_code = tables[lane].address_code(index, sent.address);
      expected_value_code = tables[lane].value_code(index, sent.value);
      decoded_address = (item.address_code == 2) ? address : tables[lane].predicted_address(index, item.address_code);
      decoded_value = (item.value_code == 3) ? value : tables[lane].predicted_value(index, item.value_code);
      if (size != sent.size || write != sent.write)
        fail($sformatf("decoder: lane %0d time %0d size %0d write %0d, presented size %0d write %0d",
                       lane, cycle, size, write, sent.size, sent.write));
      if (decoded_address != sent.address)
        fail($sformatf("decoder: lane %0d time %0d address %h (code %0d), presented %h",
                       lane, cycle, decoded_address, item.address_code, sent.address));
      if (decoded_value != sent.value)
        fail($sformatf("decoder: lane %0d time %0d value %h (code %0d), presented %h",
                       lane, cycle, decoded_value, item.value_code, sent.value));
      if (item.address_code != expected_address_code)
        fail($sformatf("decoder: lane %0d time %0d address code %0d where the shortest is %0d",
                       lane, cycle, item.address_code, expected_address_code));
      if (item.value_code != expected_value_code)
        fail($sformatf("decoder: lane %0d time %0d value code %0d where the shortest is %0d",
                       lane, cycle, item.value_code, expected_value_code));

      // Count back-to-back accesses with equal indices
      if (have_previous[lane] && cycle - previous_cycle[lane] == 2) begin
        if (previous_index[lane] == index) begin
          same_index_address[item.address_code]++;
          same_index_value[item.value_code]++;
        end
        if (previous_history[lane] == hist)
          same_history_value[item.value_code]++;
      end
      have_previous[lane] = 1;
      previous_index[lane] = index;
      previous_history[lane] = hist;
      previous_cycle[lane] = cycle;
      tables[lane].update(index, sent.address, sent.value);

      // Account for the records dropped since the anchor
      if (anchored[lane] && !skip_accounting[lane]) begin
        if (anchor_restart[lane])
          logs[lane].count_missing(anchor[lane] - 2, cycle, anchor[lane] - 1, anchor[lane], sure, unsure);
        else
          logs[lane].count_missing(anchor[lane], cycle, 1, 0, sure, unsure);
        if (pending[lane] < sure || pending[lane] > sure + unsure)
          fail($sformatf("decoder: lane %0d markers count %0d drops between trace times %0d and %0d, but %0d records (%0d more unsure) are missing",
                         lane, pending[lane], anchor[lane], cycle, sure, unsure));
      end
      if (!skip_accounting[lane]) begin
        anchored[lane] = 1;
        anchor_restart[lane] = 0;
        anchor[lane] = cycle;
        pending[lane] = 0;
      end
    endfunction

    function void drop_marker(item_t item);
      int lane;
      lane = item.lane;
      items.push_back(item);
      drop_markers[lane]++;
      drops_seen[lane] += item.count;
      check(item.delta == 0, $sformatf("decoder: lane %0d drop marker with delta %0d", lane, item.delta));
      check(item.count != 0, $sformatf("decoder: lane %0d drop marker with count 0", lane));
      check(!drop_open[lane], $sformatf("decoder: lane %0d two drop markers in a row", lane));
      check(!expect_complete || synced[lane],
            $sformatf("decoder: lane %0d drop marker before its first restart", lane));
      drop_open[lane] = 1;
      if (synced[lane])
        pending[lane] += item.count;
    endfunction

    function void restart_marker(item_t item);
      int lane;
      lane = item.lane;
      items.push_back(item);
      restarts[lane]++;
      check(item.delta == 0, $sformatf("decoder: lane %0d restart marker with delta %0d", lane, item.delta));
      check(!drop_open[lane], $sformatf("decoder: lane %0d restart marker after a drop marker", lane));
      if (synced[lane] && item.cycle < now[lane])
        fail($sformatf("decoder: lane %0d restart at trace time %0d before the lane's time %0d",
                       lane, item.cycle, now[lane]));
      synced[lane] = 1;
      after_marker[lane] = 1;
      now[lane] = item.cycle;
      tables[lane].clear();
      have_previous[lane] = 0;
      if (!anchored[lane] || skip_accounting[lane]) begin
        anchored[lane] = 1;
        anchor_restart[lane] = 1;
        anchor[lane] = item.cycle;
        pending[lane] = 0;
        skip_accounting[lane] = 0;
      end
    endfunction

    function void long_marker(item_t item);
      int lane;
      lane = item.lane;
      long_markers[lane]++;
      drops_seen[lane] += item.count;
      check(!drop_open[lane], $sformatf("decoder: lane %0d long marker after a drop marker", lane));
      check(!expect_complete || synced[lane] || item.cycle == 0,
            $sformatf("decoder: lane %0d long marker with a gap before its first restart", lane));
      check(item.count != 0 || item.cycle != 0,
            $sformatf("decoder: lane %0d long marker with neither drops nor gap", lane));
      item.gap = item.cycle;
      after_marker[lane] = 1;
      if (synced[lane]) begin
        now[lane] += item.gap;
        pending[lane] += item.count;
      end
      item.cycle = now[lane];
      items.push_back(item);
    endfunction

    // Count what came after the last anchor
    function void tail_missing(int lane, output int sure, output int unsure);
      sure = 0;
      unsure = 0;
      if (!anchored[lane])
        return;
      if (anchor_restart[lane])
        logs[lane].count_missing(anchor[lane] - 2, 64'h7FFF_FFFF_FFFF_FFFF, anchor[lane] - 1, anchor[lane], sure, unsure);
      else
        logs[lane].count_missing(anchor[lane], 64'h7FFF_FFFF_FFFF_FFFF, 1, 0, sure, unsure);
    endfunction

    // Count the drops in markers after the last anchor
    // They belong to records that tail_missing counts as missing.
    function longint tail_marked(int lane);
      return anchored[lane] ? pending[lane] : 0;
    endfunction

    // Find the restarts of a lane
    function void restart_cycles(int lane, ref longint cycles[$]);
      cycles.delete();
      foreach (items[i])
        if (items[i].lane == lane && items[i].kind == ITEM_RESTART)
          cycles.push_back(items[i].cycle);
    endfunction

    // Find the offset of the first item that starts in a segment
    // The segment start is a bit position in the decoded words, and -1
    // means that no decoded item starts in the segment.
    function int first_item(longint segment_start);
      foreach (items[i]) begin
        if (items[i].start >= segment_start + 8192)
          return -1;
        if (items[i].start >= segment_start)
          return int'(items[i].start - segment_start);
      end
      return -1;
    endfunction

    // Check that the restarts of one lane_restart pulse agree on its cycle
    // The pulse reaches every lane in the same cycle p. A lane whose record
    // of cycle p is written carries the restart with it, at time p and with
    // the record following at gap 0. Any other lane with a free slot writes
    // the restart on its own in the slot of cycle p, at time p + 1.
    function void check_pulses(string what, bit [3:0] lanes, output int groups, output int carried,
                               output int alone);
      longint times[$];
      int     owners[$];
      bit     followed[$];
      int     order[$];
      int     first;
      int     last;
      longint pulse;
      bit     agreed;
      bit [3:0] seen;

      groups = 0;
      carried = 0;
      alone = 0;
      foreach (items[i]) begin
        if (items[i].kind != ITEM_RESTART || !lanes[items[i].lane])
          continue;
        times.push_back(items[i].cycle);
        owners.push_back(items[i].lane);
        followed.push_back(0);
        for (int j = i + 1; j < items.size(); j++)
          if (items[j].lane == items[i].lane) begin
            followed[followed.size() - 1] = items[j].kind == ITEM_DATA && items[j].delta == 0;
            break;
          end
      end
      foreach (times[i])
        order.push_back(i);
      order.sort() with (times[item]);

      // Group the restarts of one pulse
      first = 0;
      while (first < order.size()) begin
        last = first;
        while (last + 1 < order.size() && times[order[last + 1]] <= times[order[first]] + 3)
          last++;
        groups++;
        agreed = 0;
        for (pulse = times[order[first]] - 1; pulse <= times[order[first]] + 3 && !agreed; pulse++) begin
          agreed = 1;
          for (int k = first; k <= last; k++)
            if (!pulse_allows(owners[order[k]], times[order[k]], followed[order[k]], pulse))
              agreed = 0;
          if (agreed)
            for (int k = first; k <= last; k++)
              if (times[order[k]] == pulse)
                carried++;
              else
                alone++;
        end
        if (!agreed)
          fail($sformatf("%s: restarts at trace time %0d to %0d (lanes %s) fit no common lane_restart cycle",
                         what, times[order[first]], times[order[last]], group_lanes(owners, order, first, last)));
        seen = 0;
        for (int k = first; k <= last; k++) begin
          if (seen[owners[order[k]]])
            fail($sformatf("%s: lane %0d has two restarts near trace time %0d", what, owners[order[k]], times[order[k]]));
          seen[owners[order[k]]] = 1;
        end
        if (seen != lanes)
          fail($sformatf("%s: restarts near trace time %0d come from lanes %b, not %b", what, times[order[first]],
                         seen, lanes));
        first = last + 1;
      end
    endfunction

    function bit pulse_allows(int lane, longint time_value, bit record_follows, longint pulse);
      int slot;
      if (time_value == pulse)
        return record_follows;
      if (time_value != pulse + 1)
        return 0;
      if (!logs[lane].exists(pulse))
        return 1;
      slot = logs[lane].position[pulse];
      return logs[lane].records[slot].status == IGNORED || !logs[lane].records[slot].decoded;
    endfunction

    function string group_lanes(int owners[$], int order[$], int first, int last);
      string text;
      text = "";
      for (int k = first; k <= last; k++)
        text = {text, $sformatf("%0d", owners[order[k]])};
      return text;
    endfunction

    function void report(string title);
      int total;
      total = 0;
      foreach (data_records[lane])
        total += data_records[lane];
      $display("decoder %s: %0d items, %0d records in full, partial %0d/%0d/%0d/%0d",
               title, items.size(), total, partial_records[0], partial_records[1],
               partial_records[2], partial_records[3]);
      $display("decoder %s: address codes %0d/%0d/%0d, value codes %0d/%0d/%0d/%0d, delta codes %0d/%0d/%0d/%0d",
               title, address_codes[0], address_codes[1], address_codes[2], value_codes[0],
               value_codes[1], value_codes[2], value_codes[3], delta_codes[0], delta_codes[1],
               delta_codes[2], delta_codes[3]);
      for (int lane = 0; lane < 4; lane++)
        $display("decoder %s: lane %0d records %0d, restarts %0d, drop markers %0d, long markers %0d, drops %0d",
                 title, lane, data_records[lane], restarts[lane], drop_markers[lane],
                 long_markers[lane], drops_seen[lane]);
    endfunction
  endclass

endpackage
