// Transaction-level reference model of Ashikaga-CTU, used as the scoreboard

package ctu_model_pkg;

  localparam int TELESCOPES = 32;
  localparam int SECTORS = 4;
  localparam int LINKS = 8;
  localparam int SUBARRAYS = 8;
  localparam int WINDOW_ENTRIES = 16;
  localparam int STORE_RECORDS = 512;
  localparam int QUEUE_TAGS = 256;
  localparam int unsigned COUNTER_MAX = 16'hFFFF;

  // top register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_SECTOR_ENABLE = 12'h004;
  localparam bit [11:0] REG_STALL_TIMEOUT = 12'h008;
  localparam bit [11:0] REG_AGE_TICK      = 12'h00C;
  localparam bit [11:0] REG_WINDOW_WIDTH  = 12'h010;
  localparam bit [11:0] REG_STATUS        = 12'h014;
  localparam bit [11:0] REG_EVENT_NUMBER  = 12'h018;
  localparam bit [11:0] REG_VETO_COUNT    = 12'h01C;
  localparam bit [11:0] REG_SECTOR_LATE   = 12'h020;
  localparam bit [11:0] REG_SUB_MASK      = 12'h040;
  localparam bit [11:0] REG_SUB_THRESHOLD = 12'h060;

  // sector register map, ring addresses
  localparam bit [7:0] SREG_LINK_ENABLE  = 8'h00;
  localparam bit [7:0] SREG_STALL_TIMEOUT = 8'h04;
  localparam bit [7:0] SREG_TAG_TIMEOUT  = 8'h08;
  localparam bit [7:0] SREG_AGE_TICK     = 8'h0C;
  localparam bit [7:0] SREG_STATUS       = 8'h10;
  localparam bit [7:0] SREG_POINT_DELAY  = 8'h20;
  localparam bit [7:0] SREG_LATE_COUNT   = 8'h40;
  localparam bit [7:0] SREG_TAG_DROPS    = 8'h60;
  localparam bit [7:0] SREG_TYPE_ERRORS  = 8'h80;

  localparam bit [31:0] ID_VALUE = 32'h4354_5531;

  localparam bit [1:0] TYPE_TRIGGER   = 2'b01;
  localparam bit [1:0] TYPE_HEARTBEAT = 2'b10;

  function automatic bit [11:0] sector_address(int sector, bit [7:0] offset);
    return 12'(12'h100 * (sector + 1)) + 12'(offset);
  endfunction

  // a is earlier than b, modulo 2^30
  function automatic bit earlier(bit [29:0] a, bit [29:0] b);
    bit [29:0] difference;
    difference = b - a;
    return difference != 0 && difference < 30'h2000_0000;
  endfunction

  function automatic bit [29:0] later_of(bit [29:0] a, bit [29:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  function automatic bit [29:0] corrected_time(bit [29:0] stamp, bit [15:0] delay);
    return stamp + 30'(delay);
  endfunction

  function automatic int popcount(bit [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) count += value[i];
    return count;
  endfunction

  function automatic bit [63:0] daq_record(bit [23:0] number, bit [29:0] time_ns, bit [31:0] mask, bit [7:0] hits);
    return {number[7:0], time_ns[23:8], hits, mask};
  endfunction

  function automatic bit [31:0] tag_word(bit [23:0] number, bit [7:0] mask_byte);
    return {number, mask_byte};
  endfunction

  function automatic int unsigned saturate(int unsigned count);
    return count > COUNTER_MAX ? COUNTER_MAX : count;
  endfunction

  typedef struct {
    bit [29:0] time_ns;
    int        telescope;
    bit        late_at_top;
  } trigger_t;

  typedef struct {
    bit [29:0] time_ns;
    int        telescope;
    longint    serial;
  } entry_t;

  class ctu_model;

    // registers on the main clock
    bit [3:0]  sector_enable;
    bit [15:0] stall_timeout;
    bit [15:0] age_tick;
    bit [7:0]  window_width;
    bit [31:0] sub_mask [SUBARRAYS];
    bit [5:0]  sub_threshold [SUBARRAYS];
    bit [7:0]  link_enable [SECTORS];
    bit [15:0] link_stall_timeout [SECTORS];
    bit [15:0] tag_timeout [SECTORS];
    bit [15:0] link_age_tick [SECTORS];
    bit [15:0] point_delay [TELESCOPES];

    // counters and sticky bits
    int unsigned veto_count;
    int unsigned sector_late [SECTORS];
    bit [3:0]    top_status;
    int unsigned late_count [TELESCOPES];
    int unsigned tag_drops [TELESCOPES];
    int unsigned type_errors [TELESCOPES];
    bit [23:0]   sector_status [SECTORS];

    // merge
    bit [29:0] link_horizon [TELESCOPES];
    bit        link_horizon_valid [TELESCOPES];
    bit        link_live [TELESCOPES];
    trigger_t  link_pending [TELESCOPES][$];
    bit [29:0] sector_horizon [SECTORS];
    bit        sector_horizon_valid [SECTORS];
    bit        sector_live [SECTORS];
    trigger_t  sector_pending [SECTORS][$];
    bit [29:0] top_horizon;
    bit        top_horizon_valid;

    // window
    entry_t    window [$];
    longint    next_serial;
    longint    floor_serial;

    // events, store and tag queues
    bit [23:0] event_number;
    int        store_count;
    int        queue_count [SECTORS];
    int        queue_hidden [SECTORS];
    bit        link_dead [TELESCOPES];
    bit        link_holding [TELESCOPES];

    // expected port traffic and statistics
    bit [63:0] expected_records [$];
    bit [31:0] expected_tags [TELESCOPES][$];
    longint    merged_triggers;
    longint    events_accepted;
    longint    events_vetoed;

    function new();
      reset_main();
    endfunction

    function void reset_main();
      sector_enable = 4'hF;
      stall_timeout = 16'h0400;
      age_tick = 16'hFFFF;
      window_width = 8'h64;
      for (int j = 0; j < SUBARRAYS; j++) begin
        sub_mask[j] = 0;
        sub_threshold[j] = 0;
      end
      for (int s = 0; s < SECTORS; s++) begin
        link_enable[s] = 8'hFF;
        link_stall_timeout[s] = 16'h0400;
        tag_timeout[s] = 16'h0400;
        link_age_tick[s] = 16'hFFFF;
        sector_late[s] = 0;
        sector_status[s] = 0;
        sector_horizon_valid[s] = 0;
        sector_horizon[s] = 0;
        sector_live[s] = 1;
        sector_pending[s].delete();
        queue_count[s] = 0;
      end
      for (int k = 0; k < TELESCOPES; k++) begin
        point_delay[k] = 0;
        late_count[k] = 0;
        tag_drops[k] = 0;
        type_errors[k] = 0;
        link_horizon[k] = 0;
        link_horizon_valid[k] = 0;
        link_live[k] = 1;
        link_pending[k].delete();
        link_holding[k] = 0;
        expected_tags[k].delete();
      end
      veto_count = 0;
      top_status = 0;
      top_horizon = 0;
      top_horizon_valid = 0;
      window.delete();
      next_serial = 0;
      floor_serial = -1;
      event_number = 0;
      store_count = 0;
      expected_records.delete();
      merged_triggers = 0;
      events_accepted = 0;
      events_vetoed = 0;
    endfunction

    // link state

    function bit link_enabled(int telescope);
      return link_enable[telescope / LINKS][telescope % LINKS];
    endfunction

    function bit link_holds(int telescope);
      return link_enabled(telescope) && link_live[telescope];
    endfunction

    // The top waits for a timed-out sector while one of its links still
    // holds the sector's own merge back.
    function bit sector_holds(int sector);
      if (!sector_enable[sector]) return 0;
      if (sector_live[sector]) return 1;
      for (int i = 0; i < LINKS; i++)
        if (link_holds(sector * LINKS + i)) return 1;
      return 0;
    endfunction

    // A link or sector that has shown nothing for its stall timeout is declared
    // here by the bench, which waits well past the timeout before it does so.
    function void set_link_live(int telescope, bit live);
      link_live[telescope] = live;
      update();
    endfunction

    function void set_sector_live(int sector, bit live);
      sector_live[sector] = live;
      update();
    endfunction

    // every horizon and window entry has aged out after a long pause
    function void age_out();
      for (int k = 0; k < TELESCOPES; k++) link_horizon_valid[k] = 0;
      for (int s = 0; s < SECTORS; s++) sector_horizon_valid[s] = 0;
      top_horizon_valid = 0;
      window.delete();
    endfunction

    function void window_age_out();
      window.delete();
    endfunction

    // A sector left silent with a small AGE_TICK of its own, while the top keeps
    // its horizons: only the sector's horizons are lost.
    function void sector_age_out(int sector);
      for (int i = 0; i < LINKS; i++) link_horizon_valid[sector * LINKS + i] = 0;
      sector_horizon_valid[sector] = 0;
    endfunction

    // words accepted at the trigger ports

    function void accept_word(int telescope, bit [31:0] word);
      int sector;
      int link;
      bit [29:0] time_ns;
      bit is_trigger;
      trigger_t trigger;

      sector = telescope / LINKS;
      link = telescope % LINKS;
      if (word[31:30] != TYPE_TRIGGER && word[31:30] != TYPE_HEARTBEAT) begin
        type_errors[telescope]++;
        sector_status[sector][8 + link] = 1;
        return;
      end
      if (!link_enabled(telescope)) return;

      time_ns = corrected_time(word[29:0], point_delay[telescope]);
      is_trigger = word[31:30] == TYPE_TRIGGER;
      link_live[telescope] = 1;

      // late in the sector, or later at the top
      if (sector_horizon_valid[sector] && earlier(time_ns, sector_horizon[sector])) begin
        late_count[telescope]++;
        sector_status[sector][link] = 1;
        update();
        return;
      end
      if (link_horizon_valid[telescope] && earlier(time_ns, link_horizon[telescope])) begin
        late_count[telescope]++;
        sector_status[sector][link] = 1;
        update();
        return;
      end
      trigger.late_at_top = 0;
      if (sector_enable[sector] && top_horizon_valid && earlier(time_ns, top_horizon)) begin
        sector_late[sector]++;
        top_status[sector] = 1;
        trigger.late_at_top = 1;
      end

      link_horizon[telescope] = time_ns;
      link_horizon_valid[telescope] = 1;
      if (is_trigger) begin
        trigger.time_ns = time_ns;
        trigger.telescope = telescope;
        link_pending[telescope].push_back(trigger);
      end
      update();
    endfunction

    // merge, first in each sector, then at the top

    function void update();
      for (int s = 0; s < SECTORS; s++) update_sector(s);
      update_top();
    endfunction

    function void update_sector(int sector);
      bit frontier_known;
      bit frontier_open;
      bit [29:0] frontier;
      int best;

      frontier_known = 1;
      frontier_open = 1;
      frontier = 0;
      for (int i = 0; i < LINKS; i++) begin
        int k = sector * LINKS + i;
        if (!link_holds(k)) continue;
        if (!link_horizon_valid[k]) frontier_known = 0;
        else if (frontier_open || earlier(link_horizon[k], frontier)) frontier = link_horizon[k];
        frontier_open = 0;
      end
      if (!frontier_known) return;

      forever begin
        best = -1;
        for (int i = 0; i < LINKS; i++) begin
          int k = sector * LINKS + i;
          if (link_pending[k].size() == 0) continue;
          if (best < 0 || earlier(link_pending[k][0].time_ns, link_pending[best][0].time_ns)) best = k;
        end
        if (best < 0) break;
        if (!frontier_open && earlier(frontier, link_pending[best][0].time_ns)) break;
        raise_sector_horizon(sector, link_pending[best][0].time_ns);
        sector_pending[sector].push_back(link_pending[best].pop_front());
      end
      if (!frontier_open) raise_sector_horizon(sector, frontier);
    endfunction

    function void raise_sector_horizon(int sector, bit [29:0] time_ns);
      if (!sector_horizon_valid[sector] || earlier(sector_horizon[sector], time_ns)) begin
        sector_horizon[sector] = time_ns;
        sector_horizon_valid[sector] = 1;
        sector_live[sector] = 1;
      end
    endfunction

    function void update_top();
      bit frontier_known;
      bit frontier_open;
      bit [29:0] frontier;
      int best;
      trigger_t trigger;

      frontier_known = 1;
      frontier_open = 1;
      frontier = 0;
      for (int s = 0; s < SECTORS; s++) begin
        if (!sector_holds(s)) continue;
        if (!sector_horizon_valid[s]) frontier_known = 0;
        else if (frontier_open || earlier(sector_horizon[s], frontier)) frontier = sector_horizon[s];
        frontier_open = 0;
      end
      if (!frontier_known) return;

      forever begin
        best = -1;
        for (int s = 0; s < SECTORS; s++) begin
          if (!sector_enable[s]) sector_pending[s].delete();
          if (sector_pending[s].size() == 0) continue;
          if (best < 0 || earlier(sector_pending[s][0].time_ns, sector_pending[best][0].time_ns)) best = s;
        end
        if (best < 0) break;
        if (!frontier_open && earlier(frontier, sector_pending[best][0].time_ns)) break;
        trigger = sector_pending[best].pop_front();
        if (trigger.late_at_top) continue;
        if (!top_horizon_valid || earlier(top_horizon, trigger.time_ns)) top_horizon = trigger.time_ns;
        top_horizon_valid = 1;
        enter_window(trigger.time_ns, trigger.telescope);
      end
      if (!frontier_open && (!top_horizon_valid || earlier(top_horizon, frontier))) begin
        top_horizon = frontier;
        top_horizon_valid = 1;
      end
    endfunction

    // coincidence window, subarray test and event building

    function void enter_window(bit [29:0] time_ns, int telescope);
      entry_t entry;
      entry_t kept [$];
      bit [31:0] mask;
      bit [7:0] hits;
      longint serial;

      merged_triggers++;
      foreach (window[e]) begin
        bit [29:0] age = time_ns - window[e].time_ns;
        if (age <= 30'(window_width)) kept.push_back(window[e]);
      end
      window = kept;
      if (window.size() >= WINDOW_ENTRIES) void'(window.pop_front());
      serial = next_serial++;
      entry.time_ns = time_ns;
      entry.telescope = telescope;
      entry.serial = serial;
      window.push_back(entry);

      mask = 0;
      foreach (window[e])
        if (window[e].serial > floor_serial) mask[window[e].telescope] = 1;
      hits = 0;
      for (int j = 0; j < SUBARRAYS; j++)
        if (sub_threshold[j] != 0 && popcount(mask & sub_mask[j]) >= int'(sub_threshold[j])) hits[j] = 1;
      if (hits == 0) return;

      floor_serial = serial;
      if (vetoed(mask)) begin
        veto_count++;
        events_vetoed++;
        return;
      end
      accept_event(time_ns, mask, hits);
    endfunction

    function bit vetoed(bit [31:0] mask);
      if (store_count >= STORE_RECORDS) return 1;
      for (int s = 0; s < SECTORS; s++)
        if (mask[s * LINKS +: LINKS] != 0 && queue_count[s] >= QUEUE_TAGS + queue_hidden[s]) return 1;
      return 0;
    endfunction

    function void accept_event(bit [29:0] time_ns, bit [31:0] mask, bit [7:0] hits);
      expected_records.push_back(daq_record(event_number, time_ns, mask, hits));
      store_count++;
      for (int s = 0; s < SECTORS; s++) begin
        bit [7:0] mask_byte = mask[s * LINKS +: LINKS];
        bit delivered = 0;
        if (mask_byte == 0) continue;
        for (int i = 0; i < LINKS; i++) begin
          int k = s * LINKS + i;
          if (!mask_byte[i]) continue;
          if (!link_enable[s][i] || (link_dead[k] && link_holding[k])) begin
            tag_drops[k]++;
            sector_status[s][16 + i] = 1;
          end else begin
            expected_tags[k].push_back(tag_word(event_number, mask_byte));
            if (link_dead[k]) link_holding[k] = 1;
            delivered = 1;
          end
        end
        if (delivered) queue_count[s]++;
      end
      event_number++;
      events_accepted++;
    endfunction

    // what the bench saw leave the design

    function void daq_taken();
      store_count--;
    endfunction

    function void tag_seen(int sector);
      queue_count[sector]--;
    endfunction

    // A camera whose tag_ready is held low: its first tag waits on the port
    // and every later one is dropped, until the bench takes the held tag.
    function void set_dead(int telescope, bit dead);
      link_dead[telescope] = dead;
      if (!dead) link_holding[telescope] = 0;
    endfunction

    // Tags that the design will drop because the link was disabled after the
    // event was accepted: only the first keep tags stay expected.
    function void withdraw_tags(int telescope, int keep);
      while (expected_tags[telescope].size() > keep) begin
        void'(expected_tags[telescope].pop_back());
        tag_drops[telescope]++;
        sector_status[telescope / LINKS][16 + telescope % LINKS] = 1;
      end
    endfunction

    // registers

    function void register_write(bit [11:0] address, bit [31:0] data);
      bit [11:0] word_address;
      int sector;
      bit [7:0] offset;
      int index;

      word_address = {address[11:2], 2'b00};
      if (word_address < 12'h100) begin
        index = int'(word_address[4:2]);
        case (word_address) inside
          REG_SECTOR_ENABLE: sector_enable = data[3:0];
          REG_STALL_TIMEOUT: stall_timeout = data[15:0];
          REG_AGE_TICK: age_tick = data[15:0];
          REG_WINDOW_WIDTH: window_width = data[7:0];
          REG_STATUS: top_status &= ~data[3:0];
          REG_VETO_COUNT: veto_count = 0;
          [12'h020:12'h02C]: sector_late[word_address[3:2]] = 0;
          [12'h040:12'h05C]: sub_mask[index] = data;
          [12'h060:12'h07C]: sub_threshold[index] = data[5:0];
          default: ;
        endcase
      end else if (word_address < 12'h500) begin
        sector = int'(word_address[11:8]) - 1;
        offset = word_address[7:0];
        index = sector * LINKS + int'(offset[4:2]);
        case (offset) inside
          SREG_LINK_ENABLE: link_enable[sector] = data[7:0];
          SREG_STALL_TIMEOUT: link_stall_timeout[sector] = data[15:0];
          SREG_TAG_TIMEOUT: tag_timeout[sector] = data[15:0];
          SREG_AGE_TICK: link_age_tick[sector] = data[15:0];
          SREG_STATUS: sector_status[sector] &= ~data[23:0];
          [8'h20:8'h3C]: point_delay[index] = data[15:0];
          [8'h40:8'h5C]: late_count[index] = 0;
          [8'h60:8'h7C]: tag_drops[index] = 0;
          [8'h80:8'h9C]: type_errors[index] = 0;
          default: ;
        endcase
      end
      update();
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      bit [11:0] word_address;
      int sector;
      bit [7:0] offset;
      int index;

      word_address = {address[11:2], 2'b00};
      if (word_address < 12'h100) begin
        index = int'(word_address[4:2]);
        case (word_address) inside
          REG_ID: return ID_VALUE;
          REG_SECTOR_ENABLE: return 32'(sector_enable);
          REG_STALL_TIMEOUT: return 32'(stall_timeout);
          REG_AGE_TICK: return 32'(age_tick);
          REG_WINDOW_WIDTH: return 32'(window_width);
          REG_STATUS: return 32'(top_status);
          REG_EVENT_NUMBER: return 32'(event_number);
          REG_VETO_COUNT: return saturate(veto_count);
          [12'h020:12'h02C]: return saturate(sector_late[word_address[3:2]]);
          [12'h040:12'h05C]: return sub_mask[index];
          [12'h060:12'h07C]: return 32'(sub_threshold[index]);
          default: return 0;
        endcase
      end
      if (word_address >= 12'h500) return 0;
      sector = int'(word_address[11:8]) - 1;
      offset = word_address[7:0];
      index = sector * LINKS + int'(offset[4:2]);
      case (offset) inside
        SREG_LINK_ENABLE: return 32'(link_enable[sector]);
        SREG_STALL_TIMEOUT: return 32'(link_stall_timeout[sector]);
        SREG_TAG_TIMEOUT: return 32'(tag_timeout[sector]);
        SREG_AGE_TICK: return 32'(link_age_tick[sector]);
        SREG_STATUS: return 32'(sector_status[sector]);
        [8'h20:8'h3C]: return 32'(point_delay[index]);
        [8'h40:8'h5C]: return saturate(late_count[index]);
        [8'h60:8'h7C]: return saturate(tag_drops[index]);
        [8'h80:8'h9C]: return saturate(type_errors[index]);
        default: return 0;
      endcase
    endfunction

    function string register_name(bit [11:0] address);
      bit [11:0] word_address;
      bit [7:0] offset;
      int sector;

      word_address = {address[11:2], 2'b00};
      if (word_address < 12'h100) begin
        case (word_address) inside
          REG_ID: return "ID";
          REG_SECTOR_ENABLE: return "SECTOR_ENABLE";
          REG_STALL_TIMEOUT: return "STALL_TIMEOUT";
          REG_AGE_TICK: return "AGE_TICK";
          REG_WINDOW_WIDTH: return "WINDOW_WIDTH";
          REG_STATUS: return "STATUS";
          REG_EVENT_NUMBER: return "EVENT_NUMBER";
          REG_VETO_COUNT: return "VETO_COUNT";
          [12'h020:12'h02C]: return $sformatf("SECTOR_LATE[%0d]", word_address[3:2]);
          [12'h040:12'h05C]: return $sformatf("SUB_MASK[%0d]", word_address[4:2]);
          [12'h060:12'h07C]: return $sformatf("SUB_THRESHOLD[%0d]", word_address[4:2]);
          default: return $sformatf("unused 0x%03h", word_address);
        endcase
      end
      if (word_address >= 12'h500) return $sformatf("unused 0x%03h", word_address);
      sector = int'(word_address[11:8]) - 1;
      offset = word_address[7:0];
      case (offset) inside
        SREG_LINK_ENABLE: return $sformatf("sector %0d LINK_ENABLE", sector);
        SREG_STALL_TIMEOUT: return $sformatf("sector %0d STALL_TIMEOUT", sector);
        SREG_TAG_TIMEOUT: return $sformatf("sector %0d TAG_TIMEOUT", sector);
        SREG_AGE_TICK: return $sformatf("sector %0d AGE_TICK", sector);
        SREG_STATUS: return $sformatf("sector %0d STATUS", sector);
        [8'h20:8'h3C]: return $sformatf("sector %0d POINT_DELAY[%0d]", sector, offset[4:2]);
        [8'h40:8'h5C]: return $sformatf("sector %0d LATE_COUNT[%0d]", sector, offset[4:2]);
        [8'h60:8'h7C]: return $sformatf("sector %0d TAG_DROPS[%0d]", sector, offset[4:2]);
        [8'h80:8'h9C]: return $sformatf("sector %0d TYPE_ERRORS[%0d]", sector, offset[4:2]);
        default: return $sformatf("sector %0d unused 0x%02h", sector, offset);
      endcase
    endfunction

    // registers that hardware changes
    function bit register_volatile(bit [11:0] address);
      bit [11:0] word_address;
      bit [7:0] offset;

      word_address = {address[11:2], 2'b00};
      if (word_address >= 12'h500) return 0;
      if (word_address < 12'h100)
        return word_address inside {REG_STATUS, REG_EVENT_NUMBER, REG_VETO_COUNT, [12'h020:12'h02C]};
      offset = word_address[7:0];
      return offset inside {SREG_STATUS, [8'h40:8'h9C]};
    endfunction

  endclass

endpackage
