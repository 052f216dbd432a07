`timescale 1ns/1ps

package fra_model_pkg;

  // CONSTANTS
  localparam int ONE = 65536;
  localparam int CLIENTS = 32;
  localparam int LANES = 8;
  localparam int PHYS = 8;
  localparam int SLOTS = 10;
  localparam int FRAME_BLOCKS = 10231;              // one overhead block and 1023 calendar cycles
  localparam int FIFO_DEPTH_MAX = 24;
  localparam int RESYNC_LOSS_MAX = 40;              // FIFO and demands in flight at a PHY reset
  localparam int FAULT_BLOCKS_MAX = 160;            // 200 ns of PHY cycles
  localparam int DRAIN_BLOCKS_MAX = 40;             // FIFO entries still sent after a core reset

  localparam bit [65:0] IDLE = {56'h0, 8'h1E, 2'b10};
  localparam bit [65:0] ERROR = {{8{7'h1E}}, 8'h1E, 2'b10};
  localparam bit [65:0] LOCAL_FAULT = {32'h0, 8'h01, 16'h0, 8'h4B, 2'b10};

  // BLOCK CLASSES
  function automatic bit [7:0] block_type(bit [65:0] block);
    return block[9:2];
  endfunction

  function automatic bit is_control(bit [65:0] block);
    return block[1:0] == 2'b10;
  endfunction

  function automatic bit header_valid(bit [65:0] block);
    return block[1:0] == 2'b01 || block[1:0] == 2'b10;
  endfunction

  function automatic bit is_terminate(bit [65:0] block);
    if (!is_control(block))
      return 0;
    case (block_type(block))
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit boundary_flag(bit [65:0] block);
    if (!is_control(block))
      return 0;
    return block_type(block) inside {8'h78, 8'h1E, 8'h4B};
  endfunction

  function automatic bit end_flag(bit [65:0] block);
    if (!is_control(block))
      return 0;
    return is_terminate(block) || block_type(block) inside {8'h1E, 8'h4B};
  endfunction

  function automatic bit is_sequence_os(bit [65:0] block);
    return is_control(block) && block_type(block) == 8'h4B && block[37:34] == 4'h0;
  endfunction

  function automatic bit is_overhead_type(bit [65:0] block);
    return is_control(block) && block_type(block) == 8'h4B && block[37:34] == 4'h5;
  endfunction

  // OVERHEAD
  function automatic bit [15:0] crc_update(bit [15:0] crc, bit [47:0] bits);
    bit feedback;
    for (int i = 0; i < 48; i++) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [65:0] overhead_block(bit table_bit, bit pending, int index, bit [2:0] phy_number,
                                               bit [7:0] group_number, bit [15:0] crc);
    bit [63:0] payload;
    payload = '0;
    payload[7:0] = 8'h4B;
    payload[8] = table_bit;
    payload[9] = pending;
    payload[12:10] = 3'(index);
    payload[15:13] = phy_number;
    payload[23:16] = group_number;
    payload[35:32] = 4'h5;
    payload[63:48] = crc;
    return {payload, 2'b10};
  endfunction

  function automatic string hex66(bit [65:0] block);
    return $sformatf("%017h", block);
  endfunction

  // RANDOM NUMBERS
  class fra_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // EXPECTED BLOCK OF A CLIENT
  typedef struct {
    bit [65:0] value;
    bit boundary;
    bit finish;
    bit droppable;          // the deletion unit may have dropped it
    real accepted_ns;
    longint order;          // queue order within the client
  } fra_entry_t;

  // LANE HISTORY
  typedef enum int {LANE_QUEUED, LANE_DROPPED, LANE_MAYBE, LANE_DISCARDED} fra_lane_fate_t;

  typedef struct {
    int client;
    bit [65:0] value;
    fra_lane_fate_t fate;
  } fra_lane_record_t;

  // CLIENT MODEL
  class fra_client;
    int id;
    bit enabled;
    int lane;
    int base;
    int size;
    int hwm;
    int start_level;
    int increment[2];

    fra_entry_t expected[$];
    bit inside_packet;
    bit exact;              // no slot since the enable, so avail is known
    int exact_avail;
    int credit[$];
    bit credit_known;
    bit conflict_possible;
    bit resync;
    int resync_budget;
    bit counters_exact;
    bit draining;           // blocks of the last epoch may still leave after a core reset
    bit last_end;           // end flag of the last queued block
    bit shared;             // named by two partitions, checked for order per PHY only
    longint sequence_next;
    longint last_sequence[PHYS];
    longint shared_idles[PHYS];

    longint accepted;
    longint sent;
    longint underruns;
    longint deleted_known;
    longint idles_in;
    longint idles_out;
    longint idles_inside_packet;
    longint slots;

    function new(int id);
      this.id = id;
      enabled = 0;
      increment[0] = 0;
      increment[1] = 0;
      clear_epoch();
    endfunction

    function void clear_epoch();
      expected.delete();
      inside_packet = 0;
      exact = 1;
      exact_avail = 0;
      credit.delete();
      credit.push_back(0);
      credit_known = 1;
      resync = 0;
      resync_budget = 0;
      counters_exact = 1;
      draining = 0;
      last_end = 1;
      accepted = 0;
      sent = 0;
      underruns = 0;
      deleted_known = 0;
      idles_in = 0;
      idles_out = 0;
      idles_inside_packet = 0;
      slots = 0;
      sequence_next = 0;
      for (int k = 0; k < PHYS; k++) begin
        last_sequence[k] = -1;
        shared_idles[k] = 0;
      end
    endfunction

    function int pending_blocks();
      int count;
      count = 0;
      foreach (expected[i])
        if (!expected[i].droppable && expected[i].value != IDLE)
          count++;
      return count;
    endfunction
  endclass

  // SCOREBOARD
  class fra_scoreboard;
    fra_client clients[CLIENTS];
    fra_lane_record_t lane_history[LANES][$];
    longint lane_discards[LANES];
    longint lane_header_errors[LANES];
    real lane_stall_ns[LANES];              // last time the lane held a block
    int errors;
    int notes;
    int error_limit;
    real flag_age_ns;                       // set by the bench to a few core cycles

    // partition state
    int calendar[PHYS][2][SLOTS];
    int calendar_old[PHYS][2][SLOTS];
    real calendar_change_start[PHYS][2][SLOTS];
    real calendar_change_end[PHYS][2][SLOTS];
    bit [2:0] phy_number[PHYS];
    bit [7:0] group_number[PHYS];
    bit [2:0] phy_number_old[PHYS];
    bit [7:0] group_number_old[PHYS];
    real overhead_id_end[PHYS];
    int expected_table[PHYS];
    bit switch_pending[PHYS];
    real switch_request_start[PHYS];
    real switch_request_end[PHYS];
    int switches_seen[PHYS];

    // output state
    bit running[PHYS];
    int position[PHYS];
    int overhead_index[PHYS];
    bit [15:0] crc[PHYS];
    bit crc_valid[PHYS];
    int active_table[PHYS];
    longint entries[PHYS];
    real entry_time[PHYS][32];
    bit reset_seen[PHYS];
    bit registers_reset_pending[PHYS];
    real reset_assert_ns[PHYS];
    int blocks_since_reset[PHYS];
    bit recovering[PHYS];
    int fault_blocks[PHYS];
    real recovery_ns[PHYS];
    longint taken[PHYS];
    longint substitutes[PHYS];
    longint early_substitutes[PHYS];
    longint overheads[PHYS];
    longint frames_checked[PHYS];

    function new();
      errors = 0;
      notes = 0;
      error_limit = 60;
      flag_age_ns = 5.0;
      for (int c = 0; c < CLIENTS; c++)
        clients[c] = new(c);
      for (int l = 0; l < LANES; l++) begin
        lane_discards[l] = 0;
        lane_header_errors[l] = 0;
        lane_stall_ns[l] = -1.0;
      end
      for (int k = 0; k < PHYS; k++) begin
        reset_partition_registers(k);
        running[k] = 0;
        recovering[k] = 1;
        fault_blocks[k] = 0;
        recovery_ns[k] = 0.0;
        reset_seen[k] = 0;
        registers_reset_pending[k] = 0;
        taken[k] = 0;
        substitutes[k] = 0;
        early_substitutes[k] = 0;
        overheads[k] = 0;
        frames_checked[k] = 0;
        entries[k] = 0;
      end
    endfunction

    // Errors print up to five times for each kind, a kind being the text without its numbers
    int kind_count[string];

    function void fail(string text);
      string kind;
      kind = "";
      for (int i = 0; i < text.len() && i < 48; i++)
        if (!(text[i] inside {["0":"9"], ["a":"f"]}) || (i > 0 && !(text[i-1] inside {["0":"9"], " "})))
          kind = {kind, string'(text[i])};
      errors++;
      if (!kind_count.exists(kind))
        kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] <= 5 && kind_count.num() <= error_limit)
        $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= 40)
        $display("BENCH NOTE %0.3f ns: %s", $realtime, text);
    endfunction

    // CONFIGURATION
    function void reset_partition_registers(int k);
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOTS; s++) begin
          calendar[k][t][s] = -1;
          calendar_old[k][t][s] = -1;
          calendar_change_start[k][t][s] = 0.0;
          calendar_change_end[k][t][s] = 0.0;
        end
      phy_number[k] = 0;
      group_number[k] = 0;
      phy_number_old[k] = 0;
      group_number_old[k] = 0;
      overhead_id_end[k] = 0.0;
      expected_table[k] = 0;
      switch_pending[k] = 0;
      switch_request_start[k] = 0.0;
      switch_request_end[k] = 0.0;
      switches_seen[k] = 0;
    endfunction

    function void core_reset(real now);
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].draining = clients[c].enabled;
        clients[c].enabled = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_history[l].delete();
        lane_discards[l] = 0;
        lane_header_errors[l] = 0;
      end
      for (int k = 0; k < PHYS; k++) begin
        output_reset(k, now);
        if (running[k])
          registers_reset_pending[k] = 1;
        else
          reset_partition_registers(k);
      end
    endfunction

    // A reset that stops the output of partition K
    function void output_reset(int k, real now);
      reset_seen[k] = 1;
      reset_assert_ns[k] = now;
      blocks_since_reset[k] = 0;
    endfunction

    function void output_release(int k, real now);
      recovery_ns[k] = now;
    endfunction

    function void phy_reset(int k, real now);
      note($sformatf("PHY %0d reset", k));
      output_reset(k, now);
      for (int c = 0; c < CLIENTS; c++)
        if (client_on_phy(c, k)) begin
          clients[c].resync = 1;
          clients[c].resync_budget = RESYNC_LOSS_MAX;
          clients[c].credit_known = 0;
          clients[c].counters_exact = 0;
        end
      if (switch_pending[k])
        note($sformatf("PHY %0d reset with a switch pending", k));
    endfunction

    function bit client_on_phy(int c, int k);
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOTS; s++)
          if (calendar[k][t][s] == c || calendar_old[k][t][s] == c)
            return 1;
      return 0;
    endfunction

    function void client_config(int c, bit enable, int lane, int base, int size);
      fra_client client;
      client = clients[c];
      if (!client.enabled) begin
        client.lane = lane;
        client.base = base;
        client.size = size;
      end
      if (enable && !client.enabled)
        client.clear_epoch();
      if (!enable && client.enabled)
        client.expected.delete();
      client.enabled = enable;
    endfunction

    function void client_level(int c, int hwm, int start_level);
      clients[c].hwm = hwm;
      clients[c].start_level = start_level;
    endfunction

    function void client_increment(int c, int table_bit, int value);
      clients[c].increment[table_bit] = value;
    endfunction

    function void calendar_write(int k, int table_bit, int slot, int client, real start_ns);
      calendar_old[k][table_bit][slot] = calendar[k][table_bit][slot];
      calendar[k][table_bit][slot] = client;
      calendar_change_start[k][table_bit][slot] = start_ns;
      calendar_change_end[k][table_bit][slot] = 1.0e18;
      if (client >= 0)
        clients[client].exact = 0;
    endfunction

    function void overhead_id_write(int k, bit [2:0] phy, bit [7:0] group);
      phy_number_old[k] = phy_number[k];
      group_number_old[k] = group_number[k];
      phy_number[k] = phy;
      group_number[k] = group;
      overhead_id_end[k] = 1.0e18;
    endfunction

    // The end time stays open until the register port acknowledges
    function void switch_request(int k, real start_ns);
      if (switch_pending[k])
        return;
      switch_pending[k] = 1;
      switch_request_start[k] = start_ns;
      switch_request_end[k] = 1.0e18;
    endfunction

    function void switch_request_done(int k, real end_ns);
      if (switch_pending[k] && switch_request_end[k] > end_ns)
        switch_request_end[k] = end_ns;
    endfunction

    // INGRESS
    function void ingress(int lane, int c, bit [65:0] block, real now);
      fra_client client;
      fra_entry_t entry;
      fra_lane_record_t record;
      bit candidate;
      bit header_error;

      client = clients[c];
      record.client = c;
      record.value = block;
      if (!client.enabled || client.lane != lane) begin
        lane_discards[lane]++;
        record.fate = LANE_DISCARDED;
        push_lane(lane, record);
        return;
      end

      // an invalid header keeps the client inside or between packets
      header_error = !header_valid(block);
      if (header_error) begin
        lane_header_errors[lane]++;
        entry.value = ERROR;
        entry.boundary = 0;
        entry.finish = client.last_end;
      end else begin
        entry.value = block;
        entry.boundary = boundary_flag(block);
        entry.finish = end_flag(block);
      end
      entry.accepted_ns = now;
      entry.order = client.sequence_next++;
      entry.droppable = 0;
      record.value = entry.value;
      client.accepted++;
      if (entry.value == IDLE)
        client.idles_in++;

      // deletion candidates
      candidate = 0;
      if (!header_error && block == IDLE)
        candidate = 1;
      else if (!header_error && is_sequence_os(block))
        candidate = repeat_on_lane(lane, c, block);

      // The deletion flag may not yet count the blocks of the last few cycles
      if (client.exact && candidate && client.exact_avail > client.hwm &&
          settled_avail(client, now) <= client.hwm)
        client.exact = 0;

      if (client.exact) begin
        if (candidate && client.exact_avail > client.hwm && (block == IDLE || definite_repeat(lane, c, block))) begin
          client.deleted_known++;
          record.fate = LANE_DROPPED;
        end else begin
          client.exact_avail++;
          client.expected.push_back(entry);
          client.last_end = entry.finish;
          record.fate = LANE_QUEUED;
        end
      end else begin
        // avail cannot exceed the blocks not yet seen at the output
        if (candidate && client.expected.size() > client.hwm) begin
          entry.droppable = 1;
          record.fate = LANE_MAYBE;
        end else begin
          record.fate = LANE_QUEUED;
          client.last_end = entry.finish;
        end
        client.expected.push_back(entry);
      end
      push_lane(lane, record);
    endfunction

    // Queued blocks old enough to count in the registered deletion flag
    function int settled_avail(fra_client client, real now);
      int count;
      count = 0;
      foreach (client.expected[i])
        if (client.expected[i].accepted_ns < now - flag_age_ns)
          count++;
      return count;
    endfunction

    function void push_lane(int lane, fra_lane_record_t record);
      lane_history[lane].push_back(record);
      if (lane_history[lane].size() > 64)
        void'(lane_history[lane].pop_front());
    endfunction

    // The block could equal the last block that the lane queued
    function bit repeat_on_lane(int lane, int c, bit [65:0] block);
      for (int i = lane_history[lane].size() - 1; i >= 0; i--) begin
        fra_lane_record_t record;
        record = lane_history[lane][i];
        if (record.fate == LANE_DISCARDED || record.fate == LANE_DROPPED)
          continue;
        if (record.client == c && record.value == block)
          return 1;
        if (record.fate == LANE_MAYBE)
          continue;
        return 0;
      end
      return 0;
    endfunction

    function bit definite_repeat(int lane, int c, bit [65:0] block);
      for (int i = lane_history[lane].size() - 1; i >= 0; i--) begin
        fra_lane_record_t record;
        record = lane_history[lane][i];
        if (record.fate == LANE_DISCARDED || record.fate == LANE_DROPPED)
          continue;
        if (record.fate == LANE_MAYBE)
          return 0;
        return record.client == c && record.value == block;
      end
      return 0;
    endfunction

    // CREDIT
    function void credit_push(ref int values[$], input int value);
      foreach (values[i])
        if (values[i] == value)
          return;
      values.push_back(value);
    endfunction

    function void credit_step(fra_client client, int increment, int outcome, bit maybe_unchanged);
      // outcome 0 non-boundary block, 1 boundary block, 2 idle or error, 3 idle or queued idle
      int next[$];
      int sum;
      bit allowed;
      if (!client.credit_known)
        return;
      allowed = 0;
      foreach (client.credit[i]) begin
        sum = client.credit[i] + increment;
        if (maybe_unchanged)
          credit_push(next, client.credit[i]);
        case (outcome)
          0: begin
            credit_push(next, (sum - ONE < -2 * ONE) ? -2 * ONE : sum - ONE);
            allowed = 1;
          end
          1: if (sum >= ONE) begin
            credit_push(next, sum - ONE);
            allowed = 1;
          end
          2: begin
            credit_push(next, (sum > ONE) ? ONE : sum);
            allowed = 1;
          end
          default: begin
            credit_push(next, (sum > ONE) ? ONE : sum);
            if (sum >= ONE)
              credit_push(next, sum - ONE);
            allowed = 1;
          end
        endcase
      end
      if (maybe_unchanged)
        allowed = 1;
      if (!allowed) begin
        fail($sformatf("client %0d sent a boundary block with credit below ONE (credit %0d, increment %0d)",
                       client.id, client.credit[0], increment));
        client.credit_known = 0;
        return;
      end
      if (next.size() > 128) begin
        note($sformatf("client %0d credit no longer tracked", client.id));
        client.credit_known = 0;
        return;
      end
      client.credit = next;
    endfunction

    function bit credit_all_at_least_one(fra_client client, int increment);
      if (!client.credit_known)
        return 0;
      foreach (client.credit[i])
        if (client.credit[i] + increment < ONE)
          return 0;
      return 1;
    endfunction

    // SLOT OF A CLIENT
    // Lower bound on the time at which the slot of the block just taken started. Entry n can be
    // reserved once entry n - FIFO_DEPTH_MAX - 1 has been taken and its successor has moved to the port.
    function real slot_start_bound(int k);
      if (entries[k] < FIFO_DEPTH_MAX + 2)
        return (recovery_ns[k] > reset_assert_ns[k]) ? recovery_ns[k] : 0.0;
      return entry_time[k][(entries[k] - FIFO_DEPTH_MAX - 2) % 32];
    endfunction

    // Does the block fit the client's expectations, without changing them
    function bit client_can_take(int c, bit [65:0] block);
      fra_client client;
      client = clients[c];
      if (!client.enabled && !client.draining)
        return block == IDLE;
      if (block == IDLE)
        return 1;
      foreach (client.expected[i]) begin
        if (client.expected[i].value == block)
          return 1;
        if (!client.expected[i].droppable && client.expected[i].value != IDLE)
          break;
      end
      return block == ERROR && client.inside_packet;
    endfunction

    function void client_slot(int k, int c, int table_bit, bit [65:0] block, real now, bit ambiguous);
      fra_client client;
      int increment;
      int index;
      real bound;
      client = clients[c];
      client.slots++;
      increment = client.increment[table_bit];
      if (!client.enabled && !client.draining) begin
        if (block != IDLE)
          fail($sformatf("PHY %0d slot of disabled client %0d carries %s", k, c, hex66(block)));
        return;
      end

      if (client.shared) begin
        shared_slot(k, client, block);
        return;
      end

      if (block == IDLE) begin
        client.idles_out++;
        // an IDLE that may belong to the slot's other client leaves the queued one in place
        if (client.expected.size() > 0 && client.expected[0].value == IDLE && ambiguous) begin
          credit_step(client, increment, 3, 1);
          return;
        end
        if (client.expected.size() > 0 && client.expected[0].value == IDLE) begin
          void'(client.expected.pop_front());
          client.inside_packet = 0;
          credit_step(client, increment, 3, client.conflict_possible || ambiguous);
          return;
        end
        if (client.inside_packet && !client.resync && !ambiguous) begin
          client.idles_inside_packet++;
          if (!client.conflict_possible)
            fail($sformatf("PHY %0d client %0d IDLE inside a packet", k, c));
        end
        // a block queued long before the slot should have been sent
        bound = slot_start_bound(k);
        if (!client.inside_packet && !client.resync && !ambiguous && !client.conflict_possible &&
            may_start_by(client, bound) && credit_all_at_least_one(client, increment))
          fail($sformatf("PHY %0d client %0d IDLE while its head %s could be sent", k, c,
                         hex66(client.expected[0].value)));
        credit_step(client, increment, 2, client.conflict_possible || ambiguous);
        return;
      end

      // find the block among the expected ones
      index = -1;
      foreach (client.expected[i]) begin
        if (client.expected[i].value == block) begin
          index = i;
          break;
        end
        if (!client.expected[i].droppable && client.expected[i].value != IDLE)
          break;
      end

      if (index < 0 && block == ERROR && (client.inside_packet || client.resync)) begin
        client.underruns++;
        if (client.resync)
          client.counters_exact = 0;
        bound = slot_start_bound(k);
        if (!client.resync) begin
          int head;
          head = first_block(client);
          if (head >= 0 && client.expected[head].accepted_ns + 20.0 < bound &&
              lane_stall_ns[client.lane] < client.expected[head].accepted_ns)
            fail($sformatf("PHY %0d client %0d underrun ERROR while %s was queued at %0.1f ns", k, c,
                           hex66(client.expected[head].value), client.expected[head].accepted_ns));
        end
        credit_step(client, increment, 2, client.conflict_possible || ambiguous);
        return;
      end

      if (index < 0 && client.resync) begin
        for (int i = 0; i < client.expected.size() && i <= client.resync_budget; i++)
          if (client.expected[i].value == block) begin
            index = i;
            break;
          end
        if (index >= 0)
          client.resync_budget -= index;
      end

      if (index < 0) begin
        string head;
        head = (client.expected.size() > 0) ? hex66(client.expected[0].value) : "nothing";
        fail($sformatf("PHY %0d client %0d sent %s, expected %s (%0d pending)%s", k, c, hex66(block), head,
                       client.expected.size(), owner_text(block)));
        client.expected.delete();
        client.credit_known = 0;
        return;
      end

      // A copy that may have been dropped looks the same as the queued copy behind it, and the block
      // sent may be that queued copy. The queued copy then becomes one that may have been dropped.
      if (client.expected[index].droppable)
        for (int i = index + 1; i < client.expected.size(); i++) begin
          if (client.expected[i].value == block && !client.expected[i].droppable) begin
            client.expected[i].droppable = 1;
            break;
          end
          if (client.expected[i].value != block && client.expected[i].value != IDLE)
            break;
        end

      for (int i = 0; i < index; i++) begin
        if (client.expected[0].droppable && is_sequence_os(client.expected[0].value))
          client.deleted_known++;
        void'(client.expected.pop_front());
      end
      credit_step(client, increment, client.expected[0].boundary ? 1 : 0, client.conflict_possible || ambiguous);
      client.inside_packet = !client.expected[0].finish;
      void'(client.expected.pop_front());
      client.sent++;
      // a copy of the same block next may be the one that was sent, so the loss is not yet placed
      if (!reset_seen[k] && !(client.expected.size() > 0 && client.expected[0].value == block))
        client.resync = 0;
    endfunction

    // A client of two partitions: each block leaves once, on either PHY, in queue order on each
    function void shared_slot(int k, fra_client client, bit [65:0] block);
      int index;
      if (block == IDLE) begin
        client.idles_out++;
        client.shared_idles[k]++;
        return;
      end
      index = -1;
      foreach (client.expected[i])
        if (client.expected[i].value == block) begin
          index = i;
          break;
        end
      if (index < 0 && block == ERROR) begin
        client.underruns++;
        return;
      end
      if (index < 0) begin
        fail($sformatf("PHY %0d client %0d sent %s, which is not queued or was sent before%s", k, client.id,
                       hex66(block), owner_text(block)));
        return;
      end
      if (client.expected[index].order <= client.last_sequence[k])
        fail($sformatf("PHY %0d client %0d sent %s out of order", k, client.id, hex66(block)));
      client.last_sequence[k] = client.expected[index].order;
      client.expected.delete(index);
      client.sent++;
    endfunction

    // Which client expects the block, for the error text
    function string owner_text(bit [65:0] block);
      for (int other = 0; other < CLIENTS; other++)
        foreach (clients[other].expected[i])
          if (clients[other].expected[i].value == block)
            return $sformatf(", a block of client %0d at depth %0d", other, i);
      return "";
    endfunction

    function int first_block(fra_client client);
      foreach (client.expected[i])
        if (!client.expected[i].droppable && client.expected[i].value != IDLE)
          return i;
      return -1;
    endfunction

    // The head, and for a start block enough blocks behind it, were queued before the bound
    function bit may_start_by(fra_client client, real bound);
      int count;
      if (client.expected.size() == 0)
        return 0;
      if (client.expected[0].value == IDLE || client.expected[0].droppable)
        return 0;
      if (!client.expected[0].boundary)
        return 0;
      if (lane_stall_ns[client.lane] >= client.expected[0].accepted_ns)
        return 0;
      if (client.expected[0].finish)
        return client.expected[0].accepted_ns + 20.0 < bound;
      if (lane_stall_ns[client.lane] >= client.expected[0].accepted_ns)
        return 0;
      count = 0;
      foreach (client.expected[i]) begin
        if (client.expected[i].accepted_ns + 20.0 >= bound)
          return 0;
        if (!client.expected[i].droppable && client.expected[i].value != IDLE)
          count++;
        if (count >= client.start_level || (i > 0 && !client.expected[i].boundary && client.expected[i].finish))
          return 1;
      end
      return 0;
    endfunction

    // PHY OUTPUT
    function void phy_take(int k, bit [65:0] block, real now);
      taken[k]++;
      if (reset_seen[k])
        blocks_since_reset[k]++;

      if (block == LOCAL_FAULT) begin
        substitutes[k]++;
        if (running[k]) begin
          if (reset_seen[k]) begin
            running[k] = 0;
            recovering[k] = 1;
            fault_blocks[k] = 0;
            if (registers_reset_pending[k]) begin
              reset_partition_registers(k);
              registers_reset_pending[k] = 0;
            end
          end else if (now < recovery_ns[k] + 200.0) begin
            early_substitutes[k]++;
            return;
          end else begin
            fail($sformatf("PHY %0d LOCAL_FAULT underrun substitute while running", k));
            return;
          end
        end
        if (recovering[k] && now > recovery_ns[k] && recovery_ns[k] > reset_assert_ns[k]) begin
          fault_blocks[k]++;
          if (fault_blocks[k] == FAULT_BLOCKS_MAX + 1)
            fail($sformatf("PHY %0d LOCAL_FAULT lasts beyond 200 ns after the reset ended", k));
        end
        return;
      end

      if (!running[k]) begin
        if (!recovering[k]) begin
          fail($sformatf("PHY %0d block %s before any LOCAL_FAULT", k, hex66(block)));
          return;
        end
        if (!is_overhead_type(block) || block[14:12] != 3'd0) begin
          fail($sformatf("PHY %0d resumes with %s instead of OVERHEAD index 0", k, hex66(block)));
          return;
        end
        running[k] = 1;
        recovering[k] = 0;
        reset_seen[k] = 0;
        position[k] = 0;
        overhead_index[k] = 0;
        entries[k] = 0;
        active_table[k] = expected_table[k];
        crc_valid[k] = 1;
      end else if (reset_seen[k] && blocks_since_reset[k] > DRAIN_BLOCKS_MAX) begin
        fail($sformatf("PHY %0d sends no LOCAL_FAULT after a reset", k));
        reset_seen[k] = 0;
      end

      entry_time[k][entries[k] % 32] = now;
      entries[k]++;

      if (position[k] == 0)
        check_overhead(k, block, now);
      else
        slot_block(k, block, now);
      position[k] = (position[k] + 1) % FRAME_BLOCKS;
    endfunction

    function void check_overhead(int k, bit [65:0] block, real now);
      bit [65:0] expected;
      bit table_bit;
      bit pending;
      bit pending_free;
      bit table_free;
      bit id_free;
      bit [15:0] crc_field;
      real bound;

      overheads[k]++;
      if (!is_overhead_type(block)) begin
        fail($sformatf("PHY %0d position 0 carries %s, not OVERHEAD", k, hex66(block)));
        return;
      end
      bound = slot_start_bound(k);

      // switch at the start of an overhead frame
      table_free = 0;
      if (overhead_index[k] == 0 && switch_pending[k]) begin
        if (switch_request_end[k] < bound) begin
          expected_table[k] = 1 - expected_table[k];
          switch_pending[k] = 0;
          switches_seen[k]++;
        end else if (switch_request_start[k] < now) begin
          table_free = 1;
          if (block[10] != expected_table[k]) begin
            expected_table[k] = 1 - expected_table[k];
            switch_pending[k] = 0;
            switches_seen[k]++;
          end
        end
      end
      table_bit = expected_table[k];
      pending = switch_pending[k];
      pending_free = switch_pending[k] && switch_request_end[k] >= bound;

      crc_field = 16'h0;
      if (overhead_index[k] == 0)
        crc[k] = 16'hFFFF;
      crc[k] = crc_update(crc[k], block[49:2]);
      if (overhead_index[k] == 7)
        crc_field = crc[k];

      id_free = bound <= overhead_id_end[k];
      expected = overhead_block(table_bit, pending, overhead_index[k], phy_number[k], group_number[k], crc_field);
      if (table_free)
        expected[10] = block[10];
      if (pending_free)
        expected[11] = block[11];
      if (id_free && block[17:15] == phy_number_old[k] && block[25:18] == group_number_old[k]) begin
        expected[17:15] = phy_number_old[k];
        expected[25:18] = group_number_old[k];
      end
      if (overhead_index[k] == 7 && !crc_valid[k])
        expected[65:50] = block[65:50];
      if (block != expected)
        fail($sformatf("PHY %0d OVERHEAD index %0d is %s, expected %s", k, overhead_index[k], hex66(block),
                       hex66(expected)));
      if (overhead_index[k] == 7 && crc_valid[k])
        frames_checked[k]++;
      if (overhead_index[k] == 7)
        crc_valid[k] = 1;
      active_table[k] = block[10];
      overhead_index[k] = (overhead_index[k] + 1) % 8;
    endfunction

    function void slot_block(int k, bit [65:0] block, real now);
      int slot;
      int table_bit;
      int current;
      int previous;
      bit ambiguous;
      real bound;

      slot = (position[k] - 1) % SLOTS;
      table_bit = active_table[k];
      current = calendar[k][table_bit][slot];
      previous = calendar_old[k][table_bit][slot];
      bound = slot_start_bound(k);
      ambiguous = current != previous && bound <= calendar_change_end[k][table_bit][slot] &&
                  now >= calendar_change_start[k][table_bit][slot];

      if (ambiguous) begin
        // either value of a slot written while it started
        if (current >= 0 && (block != IDLE || previous < 0) && client_can_take(current, block)) begin
          client_slot(k, current, table_bit, block, now, block == IDLE);
          return;
        end
        if (previous >= 0 && client_can_take(previous, block)) begin
          client_slot(k, previous, table_bit, block, now, block == IDLE);
          return;
        end
        if (block == IDLE)
          return;
        fail($sformatf("PHY %0d slot %0d under a calendar write carries %s", k, slot, hex66(block)));
        return;
      end

      if (current < 0) begin
        if (block != IDLE)
          fail($sformatf("PHY %0d empty slot %0d carries %s", k, slot, hex66(block)));
        return;
      end
      client_slot(k, current, table_bit, block, now, 0);
    endfunction

    // END OF A TEST
    function void check_drained(int c);
      fra_client client;
      client = clients[c];
      if (!client.enabled)
        return;
      foreach (client.expected[i])
        if (!client.expected[i].droppable && client.expected[i].value != IDLE) begin
          fail($sformatf("client %0d block %s queued at %0.1f ns never sent (%0d left)", c,
                         hex66(client.expected[i].value), client.expected[i].accepted_ns,
                         client.pending_blocks()));
          break;
        end
    endfunction

    // Deleted blocks lie between the repeats known to be dropped and those plus the idles
    function void check_delete_counter(int c, int value);
      fra_client client;
      longint low;
      longint high;
      client = clients[c];
      low = client.deleted_known;
      high = client.exact ? client.deleted_known : client.deleted_known + client.idles_in;
      if (!client.counters_exact)
        low = 0;
      if (value < low || value > high)
        fail($sformatf("client %0d DELETE %0d, expected %0d to %0d", c, value, low, high));
    endfunction

    function void check_underrun_counter(int c, int value);
      fra_client client;
      client = clients[c];
      if (client.counters_exact ? value != client.underruns : value < client.underruns)
        fail($sformatf("client %0d UNDERRUN %0d, model counted %0d", c, value, client.underruns));
    endfunction
  endclass

endpackage
