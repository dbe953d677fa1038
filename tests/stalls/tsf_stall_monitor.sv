module tsf_stall_monitor
  import tsf_pkg::*;
#(
  parameter int LONGEST = 4096
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              counting,

  input  logic                              hn_req_valid,
  input  logic                              hn_req_ready,
  input  logic                              ready_next,
  input  logic [BANKS-1:0]                  grant_ok,
  input  logic [BANKS-1:0]                  credit_ok,
  input  logic [BANKS-1:0]                  window_ok,
  input  logic [BANKS-1:0]                  bank_ready,
  input  logic                              total_ok,
  input  logic                              demand_ok,
  input  logic                              link_active,
  input  logic [BANKS-1:0]                  accept_read,

  input  logic [$clog2(ACK_ENTRIES+1)-1:0] grant_count [BANKS],
  input  logic [$clog2(WINDOW_SLOTS):0]     window_count [BANKS],
  input  logic [$clog2(ORDER_DEPTH+1)-1:0]  window_total,
  input  logic [$clog2(ORDER_DEPTH+1)-1:0]  outstanding,
  input  logic [$clog2(DEMAND_ENTRIES+1)-1:0] demand_count,
  input  logic [$bits(HIGH_WATER_MAX)-1:0]   pool_count [BANKS],
  input  logic [BANKS-1:0]                  nom_urgent,
  input  logic [BANKS-1:0][ACK_ENTRIES-1:0] grant_valid,
  input  logic [BANKS-1:0][PARK_DEPTH-1:0]  park_valid,
  input  logic                              order_empty,

  input  logic [BANKS-1:0]                  rsp_valid,
  input  logic [BANKS-1:0]                  rsp_read,
  input  logic [BANKS-1:0]                  rsp_probe,
  input  logic [ACK_BITS-1:0]               rsp_ack_entry [BANKS],
  input  logic [39:6]                       rsp_addr [BANKS],
  input  logic [4:0]                        rsp_core [BANKS],
  input  logic                              window_retire,
  input  logic [35+ACK_BITS:0]              window_head,
  input  logic                              hn_rsp_valid,
  input  logic                              hn_rsp_probe,
  input  logic [GRANT_TAG_BITS-1:0]         hn_rsp_tag,
  input  logic                              hn_cmp_valid,
  input  logic [39:6]                       hn_cmp_addr,
  input  logic [4:0]                        hn_cmp_core,
  input  logic                              hn_ack_valid,
  input  logic [GRANT_TAG_BITS-1:0]         hn_ack_tag,

  input  logic [BANKS-1:0]                  park,
  input  logic [BANKS-1:0]                  park_replay,
  input  logic [BANKS-1:0][$clog2(PARK_DEPTH)-1:0] park_slot,
  input  logic [BANKS-1:0]                  park_line,
  input  logic [BANKS-1:0]                  park_recall,
  input  logic [BANKS-1:0]                  park_full,
  input  logic [BANKS-1:0][2:0]             park_op,
  input  logic [BANKS-1:0][4:0]             park_core,
  input  logic [BANKS-1:0][SEQ_BITS-1:0]    park_seq,
  input  logic [BANKS-1:0][TAG_BITS+7:0]    park_key,
  input  logic [BANKS-1:0][CORES-1:0]       issued_presence,
  input  logic [BANKS-1:0]                  leave,
  input  logic [BANKS-1:0][$clog2(PARK_DEPTH)-1:0] leave_slot,
  input  logic [1:0]                        head_bank,
  input  logic [$clog2(WINDOW_SLOTS)-1:0]   head_index
);

  // ready terms: grant, credit, window and bank_ready a bank, then total, demand and link
  localparam int KINDS = 7;
  localparam int BANK_KINDS = 4;
  localparam int CAUSES = BANK_KINDS * BANKS + 3;
  localparam int TOTAL_CAUSE = BANK_KINDS * BANKS;
  localparam int DEMAND_CAUSE = TOTAL_CAUSE + 1;
  localparam int LINK_CAUSE = TOTAL_CAUSE + 2;

  // occupancies
  localparam int OCCUPANCIES = 8;
  localparam int LARGEST = ORDER_DEPTH + DEMAND_ENTRIES;
  localparam int GRANTS_IN_USE = 0;
  localparam int GRANT_COUNT_IN_USE = 1;
  localparam int WINDOW_IN_USE = 2;
  localparam int POOL_IN_USE = 3;
  localparam int PARKED = 4;
  localparam int WINDOW_TOTAL = 5;
  localparam int DEMAND_QUEUE = 6;
  localparam int DEMAND_RULE = 7;

  // intervals of a waiting grant
  localparam int INTERVALS = 6;
  localparam int HOLD = 0;
  localparam int UPDATE_TO_RESPONSE = 1;
  localparam int RESPONSE_TO_ACK = 2;
  localparam int RESPONSE_TO_COMPLETION = 3;
  localparam int COMPLETION_TO_ACK = 4;
  localparam int ACK_TO_FREE = 5;

  // park causes, then a head lookup that never parked
  localparam int INDEX_BITS = $clog2(WINDOW_SLOTS);
  localparam int PARK_CAUSES = 5;
  localparam int HEAD_CAUSES = PARK_CAUSES + 1;
  localparam int ISSUED_NOT_HOLDER = 0;
  localparam int ISSUED_HOLDER = 1;
  localparam int BEHIND_LINE = 2;
  localparam int FULL_POOL = 3;
  localparam int OTHER_PARK = 4;
  localparam int NOT_PARKED = 5;
  localparam int LONG_HEAD_WAIT = 16;

  string kind_name [KINDS] = '{"grant", "credit", "window", "bank_ready", "total", "demand", "link"};
  string occupancy_name [OCCUPANCIES] = '{"grants_in_use", "grant_count_in_use", "window_in_use", "pool_in_use",
                                          "parked", "window_total", "demand_queue", "demand_rule"};
  string interval_name [INTERVALS] = '{"hold", "update_to_response", "response_to_ack", "response_to_completion",
                                       "completion_to_ack", "ack_to_free"};
  string cause_name [HEAD_CAUSES] = '{"issued_not_holder", "issued_holder", "behind_line", "full_pool", "other",
                                      "not_parked"};

  longint cycle = 0;
  bit     counting_q = 1'b0;
  bit     window_closed = 1'b0;
  bit     holds_printed = 1'b0;

  // registered terms, which hn_req_ready follows by one cycle
  logic [CAUSES-1:0] failed_q = '0;
  logic              ready_next_q = 1'b0;
  logic [BANKS-1:0]  urgent_q = '0;
  logic [BANKS-1:0]  pool_full_q = '0;
  logic [BANKS-1:0]  parked_q = '0;
  logic              read_response_q = 1'b0;

  // stall counts
  longint offered = 0;
  longint accepted = 0;
  longint stalled = 0;
  longint mismatched = 0;
  longint unexplained = 0;
  longint cause_failed [CAUSES];
  longint cause_alone [CAUSES];
  longint cause_urgent_any [CAUSES];
  longint cause_urgent_own [CAUSES];
  longint cause_pool_full_own [CAUSES];
  longint cause_parked_any [CAUSES];
  longint cause_parked_own [CAUSES];
  longint kind_failed [KINDS];
  longint kind_alone [KINDS];
  longint stall_urgent_any = 0;
  longint stall_pool_full_any = 0;
  longint stall_parked_any = 0;
  longint stretch [LONGEST+1];
  int     stretch_length = 0;
  longint head_wait [LONGEST+1];
  int     head_wait_length = 0;
  longint retired = 0;
  longint order_idle = 0;
  longint head_waiting = 0;
  longint window_start = -1;
  longint window_end = -1;

  // occupancy and rates
  longint occupancy [OCCUPANCIES][BANKS][LARGEST+1];
  longint window_cycles = 0;
  longint reads [BANKS];
  longint takes [BANKS];
  longint urgent_cycles [BANKS];
  longint out_of_range = 0;

  // waiting grant timeline, entry by entry
  longint take_cycle [BANKS][ACK_ENTRIES];
  longint response_cycle [BANKS][ACK_ENTRIES];
  longint completion_cycle [BANKS][ACK_ENTRIES];
  longint ack_cycle [BANKS][ACK_ENTRIES];
  bit     in_window [BANKS][ACK_ENTRIES];
  bit     bank_responded [BANKS][ACK_ENTRIES];
  bit     responded [BANKS][ACK_ENTRIES];
  bit     completed [BANKS][ACK_ENTRIES];
  bit     acknowledged [BANKS][ACK_ENTRIES];
  bit     probing [BANKS][ACK_ENTRIES];
  logic [39:6] entry_line [BANKS][ACK_ENTRIES];
  logic [4:0]  entry_core [BANKS][ACK_ENTRIES];
  logic [BANKS-1:0][ACK_ENTRIES-1:0] grant_valid_q = '0;
  longint interval [INTERVALS][BANKS][2][LONGEST+1];
  longint pending = 0;
  longint holds = 0;
  longint timeline_errors = 0;

  // parked lookups, slot by slot
  bit                  slot_live [BANKS][PARK_DEPTH];
  bit                  slot_counted [BANKS][PARK_DEPTH];
  int                  slot_cause [BANKS][PARK_DEPTH];
  int                  slot_root [BANKS][PARK_DEPTH];
  longint              slot_start [BANKS][PARK_DEPTH];
  logic [TAG_BITS+7:0] slot_key [BANKS][PARK_DEPTH];
  logic [CORES-1:0]    slot_holders [BANKS][PARK_DEPTH];
  logic [INDEX_BITS-1:0] slot_index [BANKS][PARK_DEPTH];
  longint parks [PARK_CAUSES];
  longint read_parks [PARK_CAUSES];
  longint reparks [PARK_CAUSES];
  longint changed [PARK_CAUSES];
  longint park_length [PARK_CAUSES][LONGEST+1];
  longint behind_reads [PARK_CAUSES];
  longint behind_holder_reads [PARK_CAUSES];
  longint behind_others [PARK_CAUSES];
  longint parks_pending = 0;
  longint park_errors = 0;
  bit     parks_printed = 1'b0;

  // the parked lookup, if any, behind each order window slot until it retires
  bit     order_parked [BANKS][WINDOW_SLOTS];
  int     order_cause [BANKS][WINDOW_SLOTS];
  int     order_root [BANKS][WINDOW_SLOTS];
  bit     order_holder [BANKS][WINDOW_SLOTS];
  longint order_start [BANKS][WINDOW_SLOTS];
  longint order_leave [BANKS][WINDOW_SLOTS];
  int     head_wait_bank = 0;
  int     head_wait_index = 0;
  longint head_cause_waits [HEAD_CAUSES];
  longint head_cause_cycles [HEAD_CAUSES];
  string  long_waits [$];

  initial begin
    for (int c = 0; c < CAUSES; c++) begin
      cause_failed[c] = 0;
      cause_alone[c] = 0;
      cause_urgent_any[c] = 0;
      cause_urgent_own[c] = 0;
      cause_pool_full_own[c] = 0;
      cause_parked_any[c] = 0;
      cause_parked_own[c] = 0;
    end
    for (int k = 0; k < KINDS; k++) begin
      kind_failed[k] = 0;
      kind_alone[k] = 0;
    end
    for (int p = 0; p < PARK_CAUSES; p++) begin
      parks[p] = 0;
      read_parks[p] = 0;
      reparks[p] = 0;
      changed[p] = 0;
      behind_reads[p] = 0;
      behind_holder_reads[p] = 0;
      behind_others[p] = 0;
      for (int l = 0; l <= LONGEST; l++) begin
        park_length[p][l] = 0;
      end
    end
    for (int h = 0; h < HEAD_CAUSES; h++) begin
      head_cause_waits[h] = 0;
      head_cause_cycles[h] = 0;
    end
    for (int l = 0; l <= LONGEST; l++) begin
      stretch[l] = 0;
      head_wait[l] = 0;
      for (int i = 0; i < INTERVALS; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          interval[i][b][0][l] = 0;
          interval[i][b][1][l] = 0;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      reads[b] = 0;
      takes[b] = 0;
      urgent_cycles[b] = 0;
      for (int o = 0; o < OCCUPANCIES; o++) begin
        for (int v = 0; v <= LARGEST; v++) begin
          occupancy[o][b][v] = 0;
        end
      end
      for (int e = 0; e < ACK_ENTRIES; e++) begin
        in_window[b][e] = 1'b0;
      end
      for (int s = 0; s < PARK_DEPTH; s++) begin
        slot_live[b][s] = 1'b0;
      end
      for (int i = 0; i < WINDOW_SLOTS; i++) begin
        order_parked[b][i] = 1'b0;
      end
    end
  end

  function automatic int kind_of(int cause);
    return cause < TOTAL_CAUSE ? cause / BANKS : BANK_KINDS + cause - TOTAL_CAUSE;
  endfunction

  function automatic int bank_of_cause(int cause);
    return cause < TOTAL_CAUSE ? cause % BANKS : -1;
  endfunction

  function automatic void count_occupancy(int kind, int bank, int value);
    if (value < 0 || value > LARGEST) begin
      out_of_range++;
    end else begin
      occupancy[kind][bank][value]++;
    end
  endfunction

  function automatic void count_interval(int kind, int bank, bit probe, longint length);
    if (length < 0) begin
      timeline_errors++;
    end else begin
      interval[kind][bank][probe][length > LONGEST ? LONGEST : length]++;
    end
  endfunction

  function automatic void close_stretch();
    if (stretch_length != 0) begin
      stretch[stretch_length > LONGEST ? LONGEST : stretch_length]++;
      stretch_length = 0;
    end
  endfunction

  function automatic void close_head_wait();
    int     cause;
    int     root;
    longint parked;
    int     bank;
    int     index;
    bank = head_wait_bank;
    index = head_wait_index;
    if (head_wait_length != 0) begin
      head_wait[head_wait_length > LONGEST ? LONGEST : head_wait_length]++;
      if (order_parked[bank][index]) begin
        cause = order_cause[bank][index];
        root = order_root[bank][index];
        parked = (order_leave[bank][index] < 0 ? cycle : order_leave[bank][index]) - order_start[bank][index];
      end else begin
        cause = NOT_PARKED;
        root = NOT_PARKED;
        parked = 0;
      end
      head_cause_waits[cause]++;
      head_cause_cycles[cause] += head_wait_length;
      if (head_wait_length > LONG_HEAD_WAIT) begin
        long_waits.push_back($sformatf("stalls long head wait %0d bank %0d head %s root %s holder %0d parked %0d",
                                       head_wait_length, bank, cause_name[cause], cause_name[root],
                                       order_parked[bank][index] && order_holder[bank][index], parked));
      end
      head_wait_length = 0;
    end
  endfunction

  // a slot leaves at the update of its last replay, and a park or repark is the update of a lookup that waits
  function automatic void follow_parks();
    int          slot;
    int          cause;
    int          ahead;
    logic [INDEX_BITS-1:0] index;

    for (int b = 0; b < BANKS; b++) begin
      if (leave[b]) begin
        slot = int'(leave_slot[b]);
        if (!slot_live[b][slot]) begin
          park_errors++;
        end else begin
          if (slot_counted[b][slot]) begin
            park_length[slot_cause[b][slot]][cycle - slot_start[b][slot] > LONGEST ? LONGEST :
                                             cycle - slot_start[b][slot]]++;
            parks_pending--;
          end
          order_leave[b][slot_index[b][slot]] = cycle;
          slot_live[b][slot] = 1'b0;
        end
      end

      if (park[b]) begin
        if (park_line[b]) begin
          cause = BEHIND_LINE;
        end else if (park_recall[b]) begin
          cause = issued_presence[b][park_core[b]] ? ISSUED_HOLDER : ISSUED_NOT_HOLDER;
        end else if (park_full[b]) begin
          cause = FULL_POOL;
        end else begin
          cause = OTHER_PARK;
        end

        if (park_replay[b]) begin
          slot = int'(park_slot[b]);
          if (!slot_live[b][slot]) begin
            park_errors++;
          end else begin
            if (slot_counted[b][slot]) begin
              reparks[slot_cause[b][slot]]++;
              changed[slot_cause[b][slot]] += longint'(cause != slot_cause[b][slot]);
            end
          end
        end else begin
          // the queue takes its lowest free slot
          slot = -1;
          for (int s = PARK_DEPTH - 1; s >= 0; s--) begin
            if (!park_valid[b][s]) begin
              slot = s;
            end
          end
          if (slot < 0 || slot_live[b][slot]) begin
            park_errors++;
          end else begin
            ahead = -1;
            for (int s = 0; s < PARK_DEPTH; s++) begin
              if (slot_live[b][s] && slot_key[b][s] == park_key[b] &&
                  (ahead < 0 || slot_start[b][s] < slot_start[b][ahead])) begin
                ahead = s;
              end
            end
            index = park_seq[b][INDEX_BITS-1:0];
            slot_live[b][slot] = 1'b1;
            slot_counted[b][slot] = counting;
            slot_cause[b][slot] = cause;
            slot_start[b][slot] = cycle;
            slot_key[b][slot] = park_key[b];
            slot_index[b][slot] = index;
            if (cause == BEHIND_LINE && ahead >= 0) begin
              slot_root[b][slot] = slot_root[b][ahead];
              slot_holders[b][slot] = slot_holders[b][ahead];
            end else begin
              slot_root[b][slot] = cause;
              slot_holders[b][slot] = park_recall[b] ? issued_presence[b] : '0;
            end
            if (cause == BEHIND_LINE && ahead < 0) begin
              park_errors++;
            end
            order_parked[b][index] = 1'b1;
            order_cause[b][index] = cause;
            order_root[b][index] = slot_root[b][slot];
            order_holder[b][index] = slot_holders[b][slot][park_core[b]];
            order_start[b][index] = cycle;
            order_leave[b][index] = -1;
            if (counting) begin
              parks[cause]++;
              read_parks[cause] += longint'(is_read(park_op[b]));
              parks_pending++;
              if (cause == BEHIND_LINE && ahead >= 0) begin
                if (!is_read(park_op[b])) begin
                  behind_others[slot_root[b][slot]]++;
                end else if (slot_holders[b][slot][park_core[b]]) begin
                  behind_holder_reads[slot_root[b][slot]]++;
                end else begin
                  behind_reads[slot_root[b][slot]]++;
                end
              end
            end
          end
        end
      end
    end
  endfunction

  // stall of this edge against the terms of the cycle before
  function automatic void count_stall();
    int failing;
    logic [KINDS-1:0] kinds;
    failing = $countones(failed_q);
    kinds = '0;
    for (int c = 0; c < CAUSES; c++) begin
      if (failed_q[c]) begin
        kinds[kind_of(c)] = 1'b1;
      end
    end
    stalled++;
    stretch_length++;
    if (failing == 0) begin
      unexplained++;
    end
    if (|urgent_q) begin
      stall_urgent_any++;
    end
    if (|pool_full_q) begin
      stall_pool_full_any++;
    end
    if (|parked_q) begin
      stall_parked_any++;
    end
    for (int c = 0; c < CAUSES; c++) begin
      if (failed_q[c]) begin
        cause_failed[c]++;
        if (failing == 1) begin
          cause_alone[c]++;
        end
        if (|urgent_q) begin
          cause_urgent_any[c]++;
        end
        if (bank_of_cause(c) < 0 ? |urgent_q : urgent_q[bank_of_cause(c)]) begin
          cause_urgent_own[c]++;
        end
        if (bank_of_cause(c) < 0 ? |pool_full_q : pool_full_q[bank_of_cause(c)]) begin
          cause_pool_full_own[c]++;
        end
        if (|parked_q) begin
          cause_parked_any[c]++;
        end
        if (bank_of_cause(c) < 0 ? |parked_q : parked_q[bank_of_cause(c)]) begin
          cause_parked_own[c]++;
        end
      end
    end
    for (int k = 0; k < KINDS; k++) begin
      if (kinds[k]) begin
        kind_failed[k]++;
        if ($countones(kinds) == 1) begin
          kind_alone[k]++;
        end
      end
    end
  endfunction

  function automatic string histogram_text(int kind, int bank, int largest);
    string text;
    text = "";
    for (int v = 0; v <= largest; v++) begin
      if (occupancy[kind][bank][v] != 0) begin
        text = {text, $sformatf(" %0d:%0d", v, occupancy[kind][bank][v])};
      end
    end
    return text;
  endfunction

  function automatic string interval_text(int kind, int bank, bit probe);
    string text;
    text = "";
    for (int l = 0; l <= LONGEST; l++) begin
      if (interval[kind][bank][probe][l] != 0) begin
        text = {text, $sformatf(" %0d:%0d", l, interval[kind][bank][probe][l])};
      end
    end
    return text;
  endfunction

  function automatic void report_window();
    string text;
    int largest [OCCUPANCIES];
    largest = '{ACK_ENTRIES, ACK_ENTRIES, WINDOW_SLOTS, DEFAULT_POOL_ENTRIES, PARK_DEPTH, ORDER_DEPTH, DEMAND_ENTRIES,
                LARGEST};
    $display("stalls sizes ACK_ENTRIES %0d DEFAULT_POOL_ENTRIES %0d WINDOW_SLOTS %0d ORDER_DEPTH %0d DEMAND_ENTRIES %0d",
             ACK_ENTRIES, DEFAULT_POOL_ENTRIES, WINDOW_SLOTS, ORDER_DEPTH, DEMAND_ENTRIES);
    $display("stalls window cycles %0d offered %0d accepted %0d stalled %0d mismatched %0d unexplained %0d out_of_range %0d",
             window_cycles, offered, accepted, stalled, mismatched, unexplained, out_of_range);
    $display("stalls with fill waiting on a full pool %0d with a full pool %0d with a parked lookup %0d",
             stall_urgent_any, stall_pool_full_any, stall_parked_any);
    for (int c = 0; c < CAUSES; c++) begin
      $display("stalls cause %s bank %0d failed %0d alone %0d urgent_any %0d urgent_own %0d pool_full_own %0d parked_any %0d parked_own %0d",
               kind_name[kind_of(c)], bank_of_cause(c), cause_failed[c], cause_alone[c], cause_urgent_any[c],
               cause_urgent_own[c], cause_pool_full_own[c], cause_parked_any[c], cause_parked_own[c]);
    end
    for (int k = 0; k < KINDS; k++) begin
      $display("stalls kind %s failed %0d alone %0d", kind_name[k], kind_failed[k], kind_alone[k]);
    end
    text = "";
    for (int l = 1; l <= LONGEST; l++) begin
      if (stretch[l] != 0) begin
        text = {text, $sformatf(" %0d:%0d", l, stretch[l])};
      end
    end
    $display("stalls stretch:%s", text);
    text = "";
    for (int l = 1; l <= LONGEST; l++) begin
      if (head_wait[l] != 0) begin
        text = {text, $sformatf(" %0d:%0d", l, head_wait[l])};
      end
    end
    $display("stalls head wait:%s", text);
    $display("stalls order retired %0d empty %0d head_waiting %0d window_total start %0d end %0d", retired, order_idle,
             head_waiting, window_start, window_end);
    for (int h = 0; h < HEAD_CAUSES; h++) begin
      $display("stalls head wait cause %s waits %0d cycles %0d", cause_name[h], head_cause_waits[h],
               head_cause_cycles[h]);
    end
    $display("stalls long head waits %0d", long_waits.size());
    foreach (long_waits[w]) begin
      $display("%s", long_waits[w]);
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("stalls rate bank %0d reads %0d takes %0d urgent_cycles %0d", b, reads[b], takes[b], urgent_cycles[b]);
    end
    for (int o = 0; o < OCCUPANCIES; o++) begin
      if (o >= WINDOW_TOTAL) begin
        $display("stalls occupancy %s bank -1:%s", occupancy_name[o], histogram_text(o, 0, largest[o]));
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          $display("stalls occupancy %s bank %0d:%s", occupancy_name[o], b, histogram_text(o, b, largest[o]));
        end
      end
    end
  endfunction

  function automatic void report_parks();
    $display("stalls parks errors %0d", park_errors);
    for (int p = 0; p < PARK_CAUSES; p++) begin
      string text;
      text = "";
      for (int l = 0; l <= LONGEST; l++) begin
        if (park_length[p][l] != 0) begin
          text = {text, $sformatf(" %0d:%0d", l, park_length[p][l])};
        end
      end
      $display("stalls park %s parks %0d reads %0d reparks %0d changed %0d behind reads %0d holder_reads %0d others %0d cycles:%s",
               cause_name[p], parks[p], read_parks[p], reparks[p], changed[p], behind_reads[p], behind_holder_reads[p],
               behind_others[p], text);
    end
  endfunction

  function automatic void report_holds();
    $display("stalls holds %0d timeline_errors %0d", holds, timeline_errors);
    for (int i = 0; i < INTERVALS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < 2; p++) begin
          $display("stalls interval %s bank %0d probe %0d:%s", interval_name[i], b, p, interval_text(i, b, 1'(p)));
        end
      end
    end
  endfunction

  // waiting grant events, in the order they can meet in one sample
  function automatic void follow_grants();
    logic [1:0]          bank;
    logic [ACK_BITS-1:0] entry;
    bit                  found;

    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ACK_ENTRIES; e++) begin
        if (grant_valid_q[b][e] && !grant_valid[b][e] && in_window[b][e]) begin
          bit probe;
          probe = probing[b][e];
          if (!responded[b][e] || !acknowledged[b][e] || (probe && !completed[b][e])) begin
            timeline_errors++;
          end else begin
            count_interval(HOLD, b, probe, cycle - take_cycle[b][e]);
            count_interval(UPDATE_TO_RESPONSE, b, probe, response_cycle[b][e] - take_cycle[b][e]);
            count_interval(RESPONSE_TO_ACK, b, probe, ack_cycle[b][e] - response_cycle[b][e]);
            count_interval(ACK_TO_FREE, b, probe, cycle - ack_cycle[b][e]);
            if (probe) begin
              count_interval(RESPONSE_TO_COMPLETION, b, probe, completion_cycle[b][e] - response_cycle[b][e]);
              count_interval(COMPLETION_TO_ACK, b, probe, ack_cycle[b][e] - completion_cycle[b][e]);
            end
            holds++;
          end
          in_window[b][e] = 1'b0;
          pending--;
        end
        if (!grant_valid_q[b][e] && grant_valid[b][e]) begin
          take_cycle[b][e] = cycle;
          in_window[b][e] = counting;
          bank_responded[b][e] = 1'b0;
          responded[b][e] = 1'b0;
          completed[b][e] = 1'b0;
          acknowledged[b][e] = 1'b0;
          probing[b][e] = 1'b0;
          if (counting) begin
            takes[b]++;
            pending++;
          end
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (rsp_valid[b] && rsp_read[b]) begin
        entry = rsp_ack_entry[b];
        if (!grant_valid[b][entry] || bank_responded[b][entry]) begin
          timeline_errors += in_window[b][entry];
        end else begin
          bank_responded[b][entry] = 1'b1;
          probing[b][entry] = rsp_probe[b];
          entry_line[b][entry] = rsp_addr[b];
          entry_core[b][entry] = rsp_core[b];
        end
      end
    end

    if (hn_rsp_valid && read_response_q) begin
      bank = hn_rsp_tag[GRANT_TAG_BITS-1 -: 2];
      entry = hn_rsp_tag[ACK_BITS-1:0];
      if (!bank_responded[bank][entry] || responded[bank][entry] || probing[bank][entry] != hn_rsp_probe) begin
        timeline_errors += in_window[bank][entry];
      end else begin
        responded[bank][entry] = 1'b1;
        response_cycle[bank][entry] = cycle;
      end
    end

    if (hn_cmp_valid) begin
      bank = bank_of(hn_cmp_addr);
      found = 1'b0;
      for (int e = 0; e < ACK_ENTRIES; e++) begin
        if (!found && grant_valid[bank][e] && responded[bank][e] && probing[bank][e] && !completed[bank][e] &&
            entry_line[bank][e] == hn_cmp_addr && entry_core[bank][e] == hn_cmp_core) begin
          found = 1'b1;
          completed[bank][e] = 1'b1;
          completion_cycle[bank][e] = cycle;
        end
      end
      if (!found && counting) begin
        timeline_errors++;
      end
    end

    if (hn_ack_valid) begin
      bank = hn_ack_tag[GRANT_TAG_BITS-1 -: 2];
      entry = hn_ack_tag[ACK_BITS-1:0];
      if (!responded[bank][entry] || acknowledged[bank][entry]) begin
        timeline_errors += in_window[bank][entry];
      end else begin
        acknowledged[bank][entry] = 1'b1;
        ack_cycle[bank][entry] = cycle;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (counting) begin
      window_cycles++;
      if (hn_req_valid) begin
        offered++;
        if (hn_req_ready) begin
          accepted++;
        end
      end
      if (hn_req_ready != ready_next_q) begin
        mismatched++;
      end
      if (hn_req_valid && !hn_req_ready) begin
        count_stall();
      end else begin
        close_stretch();
      end

      for (int b = 0; b < BANKS; b++) begin
        reads[b] += longint'(accept_read[b]);
        urgent_cycles[b] += longint'(nom_urgent[b]);
        count_occupancy(GRANTS_IN_USE, b, $countones(grant_valid[b]));
        count_occupancy(GRANT_COUNT_IN_USE, b, ACK_ENTRIES - int'(grant_count[b]));
        count_occupancy(WINDOW_IN_USE, b, int'(window_count[b]));
        count_occupancy(POOL_IN_USE, b, int'(pool_count[b]));
        count_occupancy(PARKED, b, $countones(park_valid[b]));
      end
      count_occupancy(WINDOW_TOTAL, 0, int'(window_total));

      // head of the order waiting for its bank's response
      if (window_start < 0) begin
        window_start = longint'(window_total);
      end
      retired += longint'(window_retire);
      order_idle += longint'(order_empty);
      if (!order_empty && !window_retire) begin
        if (head_wait_length == 0) begin
          head_wait_bank = int'(head_bank);
          head_wait_index = int'(head_index);
        end else if (head_wait_bank != int'(head_bank) || head_wait_index != int'(head_index)) begin
          park_errors++;
        end
        head_waiting++;
        head_wait_length++;
      end else begin
        close_head_wait();
      end
      count_occupancy(DEMAND_QUEUE, 0, int'(demand_count));
      count_occupancy(DEMAND_RULE, 0, int'(demand_count) + int'(outstanding));
    end

    if (counting_q && !counting) begin
      close_stretch();
      close_head_wait();
      window_end = longint'(window_total);
      window_closed = 1'b1;
      report_window();
    end

    follow_grants();

    if (window_retire) begin
      order_parked[head_bank][head_index] = 1'b0;
    end
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < PARK_DEPTH; s++) begin
          slot_live[b][s] = 1'b0;
        end
        for (int i = 0; i < WINDOW_SLOTS; i++) begin
          order_parked[b][i] = 1'b0;
        end
      end
    end else begin
      if (counting) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int s = 0; s < PARK_DEPTH; s++) begin
            park_errors += longint'(slot_live[b][s] != park_valid[b][s]);
          end
        end
      end
      follow_parks();
    end

    if (window_closed && !holds_printed && pending == 0) begin
      holds_printed = 1'b1;
      report_holds();
    end
    if (window_closed && !parks_printed && parks_pending == 0) begin
      parks_printed = 1'b1;
      report_parks();
    end

    counting_q = counting;
    grant_valid_q = grant_valid;
    ready_next_q = ready_next;
    // the read flag is the top bit of the order window's slot word, and hn_rsp_tag is zero for other opcodes
    read_response_q = window_retire & window_head[35+ACK_BITS];
    urgent_q = nom_urgent;
    for (int b = 0; b < BANKS; b++) begin
      pool_full_q[b] = int'(pool_count[b]) >= DEFAULT_POOL_ENTRIES;
      parked_q[b] = |park_valid[b];
    end
    failed_q = '0;
    for (int b = 0; b < BANKS; b++) begin
      failed_q[0 * BANKS + b] = !grant_ok[b];
      failed_q[1 * BANKS + b] = !credit_ok[b];
      failed_q[2 * BANKS + b] = !window_ok[b];
      failed_q[3 * BANKS + b] = !bank_ready[b];
    end
    failed_q[TOTAL_CAUSE] = !total_ok;
    failed_q[DEMAND_CAUSE] = !demand_ok;
    failed_q[LINK_CAUSE] = !link_active;
  end

endmodule
