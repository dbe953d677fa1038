module tsf_bank_sram_access
  import tsf_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            clearing,
  input logic            write_now,
  input logic            write_deferred,
  input logic            issue_valid,
  input logic            issue_replay,
  input logic            issue_scan,
  input logic [WAYS-1:0] tag_ce,
  input logic [WAYS-1:0] tag_we,
  input logic            age_ce,
  input logic            age_we,
  input logic [WAYS-1:0] upd_tag_we,
  input logic            upd_age_we,
  input logic            tags_apply,
  input logic            cancel,
  input logic            fill,
  input logic            scan_victim,
  input logic            pool_insert,
  input logic            cmp_valid,
  input logic            cmp_scan,
  input logic            cmp_full,
  input logic            cmp_followed,
  input logic            pool_below_high_water,
  input logic            pool_free_available,
  input logic            cmp_all_named
);

  localparam int MACROS = WAYS + 1;

  typedef enum int {
    IDLE,
    READ_LOOKUP,
    READ_REPLAY,
    READ_SCANNER,
    WRITE_CLEAR,
    WRITE_UPDATE,
    WRITE_CANCEL,
    WRITE_FILL,
    WRITE_SCANNER,
    BEFORE_RESET,
    UNATTRIBUTED,
    KINDS
  } kind_t;

  typedef enum int {
    SCAN_NOMINATED,
    SCAN_NOT_FULL,
    SCAN_FOLLOWED,
    SCAN_HIGH_WATER,
    SCAN_NO_FREE,
    SCAN_ALL_NAMED,
    SCAN_OTHER,
    OUTCOMES
  } outcome_t;

  longint cycles [2];
  longint counts [2][MACROS][KINDS];
  longint outcomes [2][OUTCOMES];
  longint bank_idle [2];
  bit reset_seen = 1'b0;

  // the SRAMs' enables are random until the first reset edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the update stage's write kind, held with the update registers across a deferral
  logic [3:0] write_kind;

  always @(posedge clk) begin
    if (!write_deferred) begin
      write_kind <= {scan_victim, fill, cancel, tags_apply};
    end
  end

  function automatic kind_t written_kind();
    case (write_kind)
      4'b0001: return WRITE_UPDATE;
      4'b0010: return WRITE_CANCEL;
      4'b0100: return WRITE_FILL;
      4'b1000: return WRITE_SCANNER;
      default: return UNATTRIBUTED;
    endcase
  endfunction

  // the source that the access arbiter gives the port to, and whether this macro takes part
  function automatic kind_t source(int macro);
    logic selected;
    selected = (macro < WAYS) ? upd_tag_we[macro] : upd_age_we;
    if (clearing) return WRITE_CLEAR;
    if (write_now) return selected ? written_kind() : IDLE;
    if (issue_valid) return issue_replay ? READ_REPLAY : (issue_scan ? READ_SCANNER : READ_LOOKUP);
    return IDLE;
  endfunction

  function automatic bit is_write(kind_t kind);
    return kind >= WRITE_CLEAR && kind <= WRITE_SCANNER;
  endfunction

  function automatic outcome_t scan_outcome();
    if (scan_victim & pool_insert) return SCAN_NOMINATED;
    if (!cmp_full) return SCAN_NOT_FULL;
    if (cmp_followed) return SCAN_FOLLOWED;
    if (!pool_below_high_water) return SCAN_HIGH_WATER;
    if (!pool_free_available) return SCAN_NO_FREE;
    if (cmp_all_named) return SCAN_ALL_NAMED;
    return SCAN_OTHER;
  endfunction

  always @(posedge clk) begin
    for (int scope = 0; scope < 2; scope++) begin
      if (scope == 0 || tsf_tb.counting) begin
        cycles[scope]++;
        if (!clearing && !write_now && !issue_valid) begin
          bank_idle[scope]++;
        end
        for (int macro = 0; macro < MACROS; macro++) begin
          logic ce;
          logic we;
          kind_t kind;
          ce = (macro < WAYS) ? tag_ce[macro] : age_ce;
          we = (macro < WAYS) ? tag_we[macro] : age_we;
          kind = source(macro);
          if (!reset_seen) begin
            kind = ce ? BEFORE_RESET : IDLE;
          end
          // an enable that the arbiter's choice does not explain is counted apart
          if (ce !== (kind != IDLE) || (ce && kind <= WRITE_SCANNER && we !== is_write(kind))) begin
            kind = UNATTRIBUTED;
          end
          counts[scope][macro][kind]++;
        end
        if (reset_seen && cmp_valid && cmp_scan) begin
          outcomes[scope][scan_outcome()]++;
        end
      end
    end
  end

  // every bound instance appends its counts to the file of +sram_access
  final begin
    string path;
    int file;
    if ($value$plusargs("sram_access=%s", path)) begin
      file = $fopen(path, "a");
      for (int scope = 0; scope < 2; scope++) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          $fwrite(file, "sram %m %s %s cycles=%0d", (macro < WAYS) ? $sformatf("way%0d", macro) : "age",
                  scope ? "window" : "run", cycles[scope]);
          for (kind_t kind = kind_t'(0); kind < KINDS; kind = kind_t'(kind + 1)) begin
            $fwrite(file, " %s=%0d", kind.name(), counts[scope][macro][kind]);
          end
          $fwrite(file, "\n");
        end
        $fwrite(file, "scanner %m %s cycles=%0d BANK_IDLE=%0d", scope ? "window" : "run", cycles[scope], bank_idle[scope]);
        for (outcome_t outcome = outcome_t'(0); outcome < OUTCOMES; outcome = outcome_t'(outcome + 1)) begin
          $fwrite(file, " %s=%0d", outcome.name(), outcomes[scope][outcome]);
        end
        $fwrite(file, "\n");
      end
      $fclose(file);
    end
  end

endmodule

module tsf_tracker_sram_access (
  input logic clk,
  input logic reset_n,
  input logic macro_ce,
  input logic macro_we,
  input logic s1_read,
  input logic pending_fire,
  input logic pending_demand,
  input logic wait_fire,
  input logic wb_read_fire
);

  typedef enum int {
    IDLE,
    READ_RESPONSE,
    READ_RETRY,
    READ_WRITEBACK,
    WRITE_RECALL,
    WRITE_DEMAND,
    BEFORE_RESET,
    UNATTRIBUTED,
    KINDS
  } kind_t;

  longint cycles [2];
  longint counts [2][KINDS];
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // in the order of the macro port's address select
  function automatic kind_t source();
    if (s1_read) return READ_RESPONSE;
    if (pending_fire) return pending_demand ? WRITE_DEMAND : WRITE_RECALL;
    if (wait_fire) return READ_RETRY;
    if (wb_read_fire) return READ_WRITEBACK;
    return IDLE;
  endfunction

  always @(posedge clk) begin
    for (int scope = 0; scope < 2; scope++) begin
      if (scope == 0 || tsf_tb.counting) begin
        kind_t kind;
        kind = source();
        if (!reset_seen) begin
          kind = macro_ce ? BEFORE_RESET : IDLE;
        end
        if (macro_ce !== (kind != IDLE) || (macro_ce && kind <= WRITE_DEMAND && macro_we !== (kind >= WRITE_RECALL))) begin
          kind = UNATTRIBUTED;
        end
        cycles[scope]++;
        counts[scope][kind]++;
      end
    end
  end

  final begin
    string path;
    int file;
    if ($value$plusargs("sram_access=%s", path)) begin
      file = $fopen(path, "a");
      for (int scope = 0; scope < 2; scope++) begin
        $fwrite(file, "sram %m tracker %s cycles=%0d", scope ? "window" : "run", cycles[scope]);
        for (kind_t kind = kind_t'(0); kind < KINDS; kind = kind_t'(kind + 1)) begin
          $fwrite(file, " %s=%0d", kind.name(), counts[scope][kind]);
        end
        $fwrite(file, "\n");
      end
      $fclose(file);
    end
  end

endmodule

module tsf_dirty_buffer_sram_access (
  input logic clk,
  input logic reset_n,
  input logic beat0_ce,
  input logic beat1_ce,
  input logic line_open,
  input logic line_fill,
  input logic read_fire,
  input logic read_beat
);

  typedef enum int {
    IDLE,
    READ_WRITEBACK,
    WRITE_RESPONSE,
    BEFORE_RESET,
    UNATTRIBUTED,
    KINDS
  } kind_t;

  longint cycles [2];
  longint counts [2][2][KINDS];
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // response beats take the port ahead of the writeback's reads
  function automatic kind_t source(int beat);
    if (beat == 0 ? line_open : line_fill) return WRITE_RESPONSE;
    if (read_fire && read_beat == 1'(beat)) return READ_WRITEBACK;
    return IDLE;
  endfunction

  always @(posedge clk) begin
    for (int scope = 0; scope < 2; scope++) begin
      if (scope == 0 || tsf_tb.counting) begin
        cycles[scope]++;
        for (int beat = 0; beat < 2; beat++) begin
          logic ce;
          kind_t kind;
          ce = beat == 0 ? beat0_ce : beat1_ce;
          kind = source(beat);
          if (!reset_seen) begin
            kind = ce ? BEFORE_RESET : IDLE;
          end
          if (ce !== (kind != IDLE)) begin
            kind = UNATTRIBUTED;
          end
          counts[scope][beat][kind]++;
        end
      end
    end
  end

  final begin
    string path;
    int file;
    if ($value$plusargs("sram_access=%s", path)) begin
      file = $fopen(path, "a");
      for (int scope = 0; scope < 2; scope++) begin
        for (int beat = 0; beat < 2; beat++) begin
          $fwrite(file, "sram %m beat%0d %s cycles=%0d", beat, scope ? "window" : "run", cycles[scope]);
          for (kind_t kind = kind_t'(0); kind < KINDS; kind = kind_t'(kind + 1)) begin
            $fwrite(file, " %s=%0d", kind.name(), counts[scope][beat][kind]);
          end
          $fwrite(file, "\n");
        end
      end
      $fclose(file);
    end
  end

endmodule

bind tsf_tag_pipeline tsf_bank_sram_access u_sram_access (.*);
bind tsf_recall_tracker tsf_tracker_sram_access u_sram_access (.*);
bind tsf_dirty_buffer tsf_dirty_buffer_sram_access u_sram_access (.*);
