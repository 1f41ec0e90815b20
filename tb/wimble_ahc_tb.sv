`timescale 1ns/1ps

module wimble_ahc_tb;
  import ahc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] TICK_ADDRESS = 12'h008;
  localparam logic [11:0] STATE_ADDRESS = 12'h00C;
  localparam logic [11:0] MAINT_ADDRESS = 12'h010;
  localparam logic [11:0] MAINT_INDEX_ADDRESS = 12'h014;
  localparam logic [11:0] OCCUPANCY_ADDRESS = 12'h018;
  localparam logic [11:0] CNT_HIT_ADDRESS = 12'h020;
  localparam logic [11:0] CNT_MISS_ADDRESS = 12'h024;
  localparam logic [11:0] CNT_MERGE_ADDRESS = 12'h028;
  localparam logic [11:0] CNT_FILL_ADDRESS = 12'h02C;
  localparam logic [11:0] CNT_FILL_DROP_ADDRESS = 12'h030;
  localparam logic [11:0] CNT_FILL_ERROR_ADDRESS = 12'h034;
  localparam logic [11:0] CNT_PARITY_ADDRESS = 12'h038;
  localparam logic [11:0] CNT_EXCEED_ADDRESS = 12'h03C;
  localparam logic [11:0] CNT_DESC_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4148_4301;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // A request, fill or APB access may still complete on the fourth edge after its reset port falls, when
  // the synchronizer resolves late. Ready is low from the fifth edge, where the logic is reset at the
  // latest, and outputs valid on that edge may still transfer, so the scoreboard forgets the core after it.
  localparam int LAST_ACCEPT_EDGE = 4;
  localparam int RESET_EDGE = LAST_ACCEPT_EDGE + 1;

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at a fractional offset, different for each seed, so its edges never meet clk edges.
  initial begin
    int unsigned phase_seed;
    real apb_phase_ns;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    apb_phase_ns = 3.37 + 0.173 * (phase_seed % 8);
    #(apb_phase_ns);
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // DEVICE UNDER TEST
  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         req_ready;
  logic         hdr_valid;
  logic [767:0] hdr_data;
  logic         hdr_ready = 1'b0;
  logic         fetch_valid;
  logic [63:0]  fetch_data;
  logic         fetch_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [287:0] fill_data = '0;
  logic         fill_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  wimble_ahc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_ready   (hdr_ready),
    .fetch_valid (fetch_valid),
    .fetch_data  (fetch_data),
    .fetch_ready (fetch_ready),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string test_name = "";
  int unsigned seed = 1;
  int failures = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  longint last_progress = 0;
  bit trace_on = 0;

  bit stop_requested = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (failures >= 10) stop_requested = 1;
  endfunction

  always @(posedge stop_requested) begin
    $display("BENCH FAIL stopping after %0d failures", failures);
    $finish;
  end

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  // MODEL OF THE PROGRAMMED STATE
  int unsigned rate_table[16];
  int unsigned burst_table[16];
  int unsigned tick_value = 799;
  logic [1:0] ctrl_value = 2'b11;
  int unsigned path_version[int];
  int outstanding_fetches = 0;
  bit parity_run = 0;
  int parity_flip_bit = -1;               // record bit that the injected fault flips, once seen
  longint parity_first_error[int];        // handles flagged and not fetched since
  int parity_error_count[int];

  function automatic int unsigned version_of(logic [23:0] index);
    if (path_version.exists(int'(index))) return path_version[int'(index)];
    return 0;
  endfunction

  function automatic void bump_version(logic [23:0] index);
    path_version[int'(index)] = version_of(index) + 1;
  endfunction

  // TICK ESTIMATE
  // Two counters bracket the block's tick count: the high one starts at the
  // release of the core reset with the shortest possible period, the low one
  // later with the longest, and each TICK change widens them by one tick.
  bit tick_running = 0;
  bit tick_reloading = 0;
  bit tick_changing = 0;
  longint tick_low = 0;
  longint tick_high = 0;
  int unsigned tick_low_count = 0;
  int unsigned tick_high_count = 0;
  int unsigned tick_low_period = 800;
  int unsigned tick_high_period = 800;
  longint tick_low_start = 0;

  function automatic void tick_start();
    tick_running = 1;
    tick_reloading = 1;
    tick_low = 0;
    tick_high = 0;
    tick_low_count = 0;
    tick_high_count = 0;
    tick_low_start = cycle + 3;
    tick_high_period = (tick_value < 799) ? tick_value + 1 : 800;
    tick_low_period = (tick_value > 799) ? tick_value + 1 : 800;
  endfunction

  function automatic void tick_reloaded();
    if (!tick_reloading) return;
    tick_reloading = 0;
    tick_high_period = tick_value + 1;
    tick_low_period = tick_value + 1;
    tick_high += 1;
    tick_low -= 1;
  endfunction

  function automatic void tick_advance();
    if (!tick_running) return;
    tick_high_count++;
    if (tick_high_count >= tick_high_period) begin
      tick_high_count = 0;
      tick_high++;
    end
    if (cycle >= tick_low_start) begin
      tick_low_count++;
      if (tick_low_count >= tick_low_period) begin
        tick_low_count = 0;
        tick_low++;
      end
    end
  endfunction

  function automatic void tick_change_begin(int unsigned value);
    tick_changing = 1;
    tick_high_period = ((value < tick_value) ? value : tick_value) + 1;
    tick_low_period = ((value > tick_value) ? value : tick_value) + 1;
    tick_low -= 1;
  endfunction

  function automatic void tick_change_end(int unsigned value);
    tick_changing = 0;
    tick_value = value;
    if (!tick_reloading) begin
      tick_high_period = value + 1;
      tick_low_period = value + 1;
    end
    tick_high += 1;
  endfunction

  function automatic bit resolve_stamp(logic [22:0] stamp, longint low, longint high, output longint absolute);
    longint top;
    longint delta;
    top = high + 1;
    delta = (top - longint'(stamp)) % STAMP_WRAP;
    if (delta < 0) delta += STAMP_WRAP;
    absolute = top - delta;
    return absolute >= low - 1;
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    logic [127:0] data;
    longint accept;
    longint tick_low;
    longint stall_mark;
    bit head;                             // nothing of its queue was waiting at its transfer
  } accepted_t;

  typedef struct {
    bit all;
    logic [23:0] index;
    longint start;
    longint done;
  } window_t;

  accepted_t waiting[64][$];
  int waiting_total = 0;
  longint accept_count = 0;
  longint descriptor_count = 0;
  longint hdr_stall_count = 0;
  HandleModel handles[int];
  longint invalidate_all_from[$];
  longint invalidate_all_at[$];
  window_t windows[$];
  bit descriptor_replayed[int];
  bit descriptor_seen[int];
  logic [16:0] descriptor_rate[int];
  logic [22:0] descriptor_stamp[int];
  longint descriptor_cycles[$];
  longint descriptor_ticks[$];
  int descriptor_latencies[$];
  bit keep_descriptor_cycles = 0;
  bit latency_by_run = 0;                 // the run times its hits itself
  int latency_min = 1000;
  int latency_max = 0;
  longint latency_samples = 0;
  longint contended_samples = 0;
  int contended_max = 0;
  longint last_contention = -1000;
  int maintenance_open = 0;
  int epoch = 0;
  bit generation_known = 0;
  logic current_generation = 1'b0;
  logic [23:0] fetch_log[$];
  logic [29:0] fetch_entry_log[$];

  // A request that reached its queue's head, missed and took a fetch waits for that fetch, so once its
  // fill is accepted it replays from it. Keyed by handle, the request's wr_id and the fill cycle.
  logic [15:0] replay_wr_id[int];
  longint replay_fill[int];

  // counts since the last core reset or counter clear
  longint n_desc = 0;
  longint n_exceed = 0;
  longint n_parity = 0;
  longint n_path_error = 0;
  longint n_fetch = 0;
  longint n_fill_total = 0;
  longint n_fill_accept = 0;
  longint n_fill_maybe = 0;
  longint n_fill_drop = 0;
  longint n_fill_error = 0;
  longint n_fill_error_maybe = 0;

  function automatic void clear_counts();
    n_desc = 0;
    n_exceed = 0;
    n_parity = 0;
    n_path_error = 0;
    n_fetch = 0;
    n_fill_total = 0;
    n_fill_accept = 0;
    n_fill_maybe = 0;
    n_fill_drop = 0;
    n_fill_error = 0;
    n_fill_error_maybe = 0;
  endfunction

  function automatic HandleModel get_handle(logic [23:0] index);
    HandleModel model;
    Candidate empty;
    if (handles.exists(int'(index))) return handles[int'(index)];
    model = new();
    empty = new();
    empty.fill = -1;
    empty.fresh = 0;
    empty.tokens = 0;
    empty.stamp = 0;
    model.candidates.push_back(empty);
    handles[int'(index)] = model;
    return model;
  endfunction

  function automatic longint next_invalid_after(HandleModel model, longint after);
    longint best;
    best = NEVER;
    foreach (model.invalid_at[i]) begin
      if (model.invalid_from[i] > after && model.invalid_at[i] < best) best = model.invalid_at[i];
    end
    foreach (invalidate_all_at[i]) begin
      if (invalidate_all_from[i] > after && invalidate_all_at[i] < best) best = invalidate_all_at[i];
    end
    return best;
  endfunction

  // Fill outcome: 0 when its entry is live, 1 when an invalidate may have marked it stale, 2 when one surely did
  function automatic int stale_status(DmaFetch item, longint fill_cycle);
    int status;
    status = 0;
    foreach (windows[i]) begin
      if (!windows[i].all && windows[i].index != item.index) continue;
      if (windows[i].start > item.fetch_cycle && windows[i].done < fill_cycle) return 2;
      if (windows[i].done >= item.first_request && windows[i].start <= fill_cycle + 2) status = 1;
    end
    return status;
  endfunction

  // DESCRIPTOR MODEL
  bit parity_check_on;
  bit scrub_on;
  assign parity_check_on = ctrl_value[1];
  assign scrub_on = ctrl_value[0];

  // Record bit whose flip explains the descriptor, or -1
  function automatic int single_flip(accepted_t request, logic [255:0] record, logic [767:0] hdr,
                                     logic conform, logic [15:0] tokens);
    logic [767:0] expected;
    for (int b = 0; b < 240; b++) begin
      logic [255:0] flipped;
      flipped = record;
      flipped[b] = ~flipped[b];
      expected = build_descriptor(request.data, flipped, 1'b0, hdr[42], conform, tokens, hdr[86:64], hdr[43]);
      if (expected === hdr) return b;
    end
    return -1;
  endfunction

  // Rate decision and descriptor for one bucket history, 1 when it explains hdr.
  // In a parity run a stored copy is either clean or has one record bit flipped. Every instance of the
  // data SRAM stores the same word layout, so once a flip has been seen every fault flips that bit.
  function automatic bit try_history(accepted_t request, logic [767:0] hdr, FillEvent fill, bit fresh,
                                     longint tokens, longint stamp, longint now,
                                     output longint tokens_after, output int flip,
                                     output logic [767:0] expected);
    logic [3:0] profile;
    longint level;
    longint elapsed;
    logic conform;
    profile = fill.record[215:212];
    flip = -1;
    tokens_after = 0;
    if (fresh) begin
      level = longint'(burst_table[profile]);
    end else begin
      elapsed = now - stamp;
      if (elapsed < 0) return 0;
      if (!scrub_on) elapsed = elapsed % STAMP_WRAP;
      level = refill(tokens, elapsed, rate_table[profile], burst_table[profile]);
    end
    charge(level, request.data[47:32], conform, tokens_after);
    expected = build_descriptor(request.data, fill.record, 1'b0, hdr[42], conform, tokens_after[15:0],
                                hdr[86:64], hdr[43]);
    if (expected === hdr) begin
      if (!parity_run) return !hdr[42];
      if (hdr[42]) begin
        if (!parity_check_on || fill.clean_seen || fill.corrupt_bit >= 0 || parity_flip_bit >= 0) return 0;
        flip = -2;
        return 1;
      end
      return !(parity_check_on && fill.corrupt_bit != -1);
    end
    if (!parity_run) return 0;
    flip = single_flip(request, fill.record, hdr, conform, tokens_after[15:0]);
    if (flip < 0) return 0;
    if (fill.clean_seen || fill.corrupt_bit == -2) return 0;
    if (fill.corrupt_bit >= 0 && fill.corrupt_bit != flip) return 0;
    if (parity_flip_bit >= 0 && parity_flip_bit != flip) return 0;
    if (hdr[42]) return parity_check_on;
    return !parity_check_on;
  endfunction

  // Why no history explains a descriptor of a parity run, or ""
  function automatic string parity_reason(HandleModel model, logic [767:0] hdr);
    foreach (model.fills[j]) begin
      FillEvent fill;
      fill = model.fills[j];
      if (fill.error || fill.fill_cycle >= cycle) continue;
      if (hdr[42] && !parity_check_on) return "parity_error set while CTRL.parity_check is clear";
      if (hdr[42] && fill.clean_seen) return $sformatf("parity_error set on the copy filled at cycle %0d, which read back clean", fill.fill_cycle);
      if (!hdr[42] && parity_check_on && fill.corrupt_bit != -1)
        return $sformatf("the copy filled at cycle %0d, corrupted in record bit %0d, read back without parity_error",
                         fill.fill_cycle, fill.corrupt_bit);
    end
    return "";
  endfunction

  function automatic void check_descriptor(accepted_t request, logic [767:0] hdr);
    logic [23:0] index;
    HandleModel model;
    longint now;
    bit stamp_ok;
    logic [767:0] expected;
    Candidate next[$];
    int flips[$];
    logic [767:0] guess;
    bit have_guess;
    string detail;

    index = request.data[23:0];
    model = get_handle(index);
    stamp_ok = resolve_stamp(hdr[86:64], request.tick_low, tick_high, now);

    // error fill release
    if (hdr[41]) begin
      bit found;
      found = 0;
      foreach (model.fills[j]) begin
        if (model.fills[j].error && model.fills[j].fill_cycle < cycle && request.accept < model.fills[j].fill_cycle)
          found = 1;
      end
      expected = build_descriptor(request.data, '0, 1'b1, 1'b0, 1'b0, 16'd0, hdr[86:64], 1'b1);
      if (!found)
        fail($sformatf("descriptor wr_id %04h of handle %06h has path_error set, but no error fill of the handle came after its request",
                       hdr[15:0], index));
      else if (expected !== hdr)
        fail($sformatf("path_error descriptor wr_id %04h of handle %06h differs in%s",
                       hdr[15:0], index, diff_fields(expected, hdr)));
      if (!stamp_ok && hdr[86:64] != 0)
        fail($sformatf("path_error descriptor wr_id %04h carries stamp %0d outside ticks %0d..%0d",
                       hdr[15:0], hdr[86:64], request.tick_low, tick_high));
      return;
    end

    if (!stamp_ok)
      fail($sformatf("descriptor wr_id %04h of handle %06h carries stamp %0d, outside the tick count %0d..%0d since its request",
                     hdr[15:0], index, hdr[86:64], request.tick_low, tick_high));

    // every bucket history that can explain the descriptor
    have_guess = 0;
    foreach (model.candidates[c]) begin
      Candidate current;
      current = model.candidates[c];
      if (current.fill >= 0 && request.accept < next_invalid_after(model, model.fills[current.fill].fill_cycle)) begin
        longint tokens_after;
        int flip;
        if (try_history(request, hdr, model.fills[current.fill], current.fresh, current.tokens, current.stamp,
                        now, tokens_after, flip, expected)) begin
          Candidate successor;
          successor = new();
          successor.fill = current.fill;
          successor.fresh = 0;
          successor.tokens = tokens_after;
          successor.stamp = now;
          next.push_back(successor);
          flips.push_back(flip);
        end else if (!have_guess) begin
          guess = expected;
          have_guess = 1;
        end
      end
      for (int j = current.fill + 1; j < model.fills.size(); j++) begin
        FillEvent fill;
        longint tokens_after;
        int flip;
        fill = model.fills[j];
        if (fill.error || fill.fill_cycle >= cycle) continue;
        if (request.accept >= next_invalid_after(model, fill.fill_cycle)) continue;
        if (try_history(request, hdr, fill, 1'b1, 0, 0, now, tokens_after, flip, expected)) begin
          Candidate successor;
          successor = new();
          successor.fill = j;
          successor.fresh = 0;
          successor.tokens = tokens_after;
          successor.stamp = now;
          next.push_back(successor);
          flips.push_back(flip);
        end else begin
          guess = expected;
          have_guess = 1;
        end
      end
    end

    if (next.size() == 0) begin
      detail = $sformatf("descriptor wr_id %04h sq %0d handle %06h (accepted at cycle %0d, replayed %0d, %0d fills known, version %0d)",
                         hdr[15:0], hdr[21:16], index, request.accept, hdr[43], model.fills.size(), version_of(index));
      if (!have_guess && model.fills.size() == 0) begin
        fail({detail, " came with no fill of the handle accepted before it"});
      end else if (!have_guess) begin
        FillEvent last;
        last = model.fills[model.fills.size() - 1];
        fail($sformatf("%s hit the path state filled at cycle %0d, which was invalid by cycle %0d",
                       detail, last.fill_cycle, next_invalid_after(model, last.fill_cycle)));
      end else if (parity_run && parity_reason(model, hdr) != "") begin
        fail({detail, ": ", parity_reason(model, hdr)});
      end else begin
        fail($sformatf("%s differs in%s; expected conform %0d tokens %0d, got conform %0d tokens %0d stamp %0d",
                       detail, diff_fields(guess, hdr), guess[40], guess[63:48], hdr[40], hdr[63:48], hdr[86:64]));
      end
      return;
    end

    // keep distinct histories
    model.candidates.delete();
    foreach (next[i]) begin
      bit duplicate;
      duplicate = 0;
      foreach (model.candidates[k]) begin
        if (model.candidates[k].fill == next[i].fill && model.candidates[k].tokens == next[i].tokens &&
            model.candidates[k].stamp == next[i].stamp)
          duplicate = 1;
      end
      if (flips[i] != -1) model.fills[next[i].fill].corrupt_bit = flips[i];
      if (flips[i] >= 0 && parity_flip_bit < 0) parity_flip_bit = flips[i];
      if (!duplicate && model.candidates.size() < 16) model.candidates.push_back(next[i]);
    end

    // a copy read back clean stays clean until it is replaced
    if (parity_run && !hdr[42]) begin
      bit one_fill;
      one_fill = 1;
      foreach (next[i]) if (next[i].fill != next[0].fill || flips[i] != -1) one_fill = 0;
      if (one_fill) model.fills[next[0].fill].clean_seen = 1;
    end

    // A parity error invalidates the handle only when no other invalidate waits, so the copy may
    // be read and flagged again until the handle is fetched.
    if (hdr[42] && !parity_first_error.exists(int'(index))) parity_first_error[int'(index)] = cycle;
    if (hdr[42]) parity_error_count[int'(index)] = parity_error_count.exists(int'(index)) ? parity_error_count[int'(index)] + 1 : 1;
  endfunction

  // CASE FILES
  logic [31:0]  case_config [0:35];
  logic [159:0] case_requests [0:65535];
  logic [767:0] case_descriptors [0:65535];
  logic [31:0]  case_fetches [0:65536];
  int case_count = 0;
  bit case_loaded = 0;
  bit case_exact = 0;
  bit case_seen[int];
  longint case_cycle[int];

  function automatic void case_compare(accepted_t request, logic [767:0] hdr);
    int k;
    logic [767:0] mask;
    k = int'(request.data[119:104]);
    mask = '0;
    mask[43] = 1'b1;
    if (!case_exact) mask = mask | rate_field_mask();
    if (k >= case_count) begin
      fail($sformatf("descriptor wr_id %04h is beyond the case's %0d requests", k, case_count));
      return;
    end
    if (case_seen.exists(k)) fail($sformatf("request %0d of the case was answered twice", k));
    case_seen[k] = 1;
    case_cycle[k] = cycle;
    if (((hdr ^ case_descriptors[k]) & ~mask) != '0)
      fail($sformatf("request %0d: descriptor differs from the reference model in%s", k,
                     diff_fields(case_descriptors[k] & ~mask, hdr & ~mask)));
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string base;
    string suffixes[4];
    base = {"tests/cases/", name};
    suffixes = '{".cfg.hex", ".req.hex", ".desc.hex", ".fetch.hex"};
    foreach (suffixes[i]) begin
      if (!file_exists({base, suffixes[i]})) begin
        fail($sformatf("case file %s%s is missing, so the %s case cannot run", base, suffixes[i], name));
        return 0;
      end
    end
    $readmemh({base, ".cfg.hex"}, case_config);
    case_count = int'(case_config[3]);
    if (case_count < 1 || case_count > 65536) begin
      fail($sformatf("case %s gives %0d requests", name, case_count));
      return 0;
    end
    case_requests[case_count - 1] = '1;
    case_descriptors[case_count - 1] = '1;
    $readmemh({base, ".req.hex"}, case_requests);
    $readmemh({base, ".desc.hex"}, case_descriptors);
    $readmemh({base, ".fetch.hex"}, case_fetches);
    if (case_requests[case_count - 1] === '1 || case_descriptors[case_count - 1] === '1) begin
      fail($sformatf("case %s: request or descriptor file holds fewer than %0d lines", name, case_count));
      return 0;
    end
    for (int k = 0; k < case_count; k++) begin
      if (case_requests[k][119:104] != 16'(k)) begin
        fail($sformatf("case %s: request %0d carries wr_id %04h", name, k, case_requests[k][119:104]));
        return 0;
      end
    end
    case_exact = case_config[2][0];
    case_loaded = 1;
    return 1;
  endfunction

  // REQUEST DRIVER
  typedef struct {
    logic [127:0] data;
    int gap;
  } drive_t;

  drive_t drive_queue[$];
  logic [15:0] next_wr_id = 16'd0;
  longint request_taken = -1;

  // Inputs change a fifth of a period after the clk edge, never on it, because
  // the block's gated clocks would otherwise race with them. The transfer is
  // taken from the port monitor, which samples at the edge.
  task automatic next_drive_point();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  initial begin : request_driver
    drive_t item;
    forever begin
      while (drive_queue.size() == 0) next_drive_point();
      item = drive_queue.pop_front();
      repeat (item.gap) next_drive_point();
      req_valid = 1'b1;
      req_data = item.data;
      do next_drive_point(); while (request_taken != cycle);
      if (drive_queue.size() == 0 || drive_queue[0].gap != 0) req_valid = 1'b0;
    end
  end

  // DMA ENGINE MODEL
  DmaFetch dma_list[$];
  DmaFetch fill_item;
  bit fill_presented = 0;
  bit fill_bogus = 0;
  int dma_latency = 40;
  int dma_spread = 0;
  bit dma_random_order = 0;
  int dma_error_per_mille = 0;
  int dma_bogus_per_mille = 0;
  bit dma_hold_new = 0;
  int dma_bogus_now = 0;
  bit hold_index[int];
  bit error_index[int];
  int fetch_ready_per_mille = 1000;
  int hdr_ready_per_mille = 1000;
  int hdr_stall_per_mille = 0;
  int hdr_stall_left = 0;
  bit sink_block = 0;

  function automatic void release_index(logic [23:0] index);
    hold_index.delete(int'(index));
    foreach (dma_list[i]) begin
      if (dma_list[i].index == index) dma_list[i].hold = 0;
    end
  endfunction

  function automatic void release_all();
    dma_hold_new = 0;
    hold_index.delete();
    foreach (dma_list[i]) dma_list[i].hold = 0;
  endfunction

  function automatic int dma_open();
    return dma_list.size() + (fill_presented ? 1 : 0);
  endfunction

  logic next_hdr_ready = 1'b0;
  logic next_fetch_ready = 1'b0;
  logic next_fill_valid = 1'b0;
  logic [287:0] next_fill_data = '0;

  // Outputs are sampled before the inputs move and again at the next edge, so
  // any output that follows an input within the cycle shows as a change.
  logic [899:0] outputs_early = '0;
  bit outputs_early_valid = 0;

  initial begin : output_sampler
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      outputs_early = {req_ready, hdr_valid, hdr_data, fetch_valid, fetch_data, fill_ready};
      outputs_early_valid = 1;
    end
  end

  initial begin : input_driver
    forever begin
      next_drive_point();
      hdr_ready = next_hdr_ready;
      fetch_ready = next_fetch_ready;
      fill_valid = next_fill_valid;
      fill_data = next_fill_data;
    end
  end

  function automatic void present_fill(DmaFetch item, logic [255:0] record, bit bogus);
    fill_item = item;
    fill_bogus = bogus;
    fill_presented = 1;
    next_fill_valid = 1'b1;
    next_fill_data = {item.error, item.generation, item.entry, item.index, record};
  endfunction

  // A fill that no entry waits for: an unused handle on some entry, or a live fetch with the other generation
  function automatic bit present_bogus();
    DmaFetch item;
    item = new();
    item.epoch = epoch;
    item.error = random_below(2);
    item.version = 0;
    item.generation = current_generation;
    item.entry = 6'(random_below((outstanding_fetches > 0) ? outstanding_fetches : 32));
    item.index = {8'hFF, 16'(random32())};
    if (random_below(2) == 1) begin
      foreach (dma_list[i]) begin
        if (dma_list[i].epoch == epoch) begin
          item.index = dma_list[i].index;
          item.entry = dma_list[i].entry;
          item.generation = ~dma_list[i].generation;
          break;
        end
      end
    end
    present_fill(item, path_record(item.index, 0), 1);
    return 1;
  endfunction

  function automatic void choose_fill();
    int chosen;
    int eligible;
    chosen = -1;
    eligible = 0;
    if (dma_bogus_now > 0 || (dma_bogus_per_mille > 0 && random_below(1000) < dma_bogus_per_mille && generation_known)) begin
      if (dma_bogus_now > 0) dma_bogus_now--;
      void'(present_bogus());
      return;
    end
    foreach (dma_list[i]) begin
      if (dma_list[i].hold || dma_list[i].due > cycle) continue;
      eligible++;
      if (dma_random_order) begin
        if (random_below(eligible) == 0) chosen = i;
      end else if (chosen < 0 || dma_list[i].due < dma_list[chosen].due) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      fill_presented = 0;
      next_fill_valid = 1'b0;
      return;
    end
    present_fill(dma_list[chosen], path_record(dma_list[chosen].index, dma_list[chosen].version), 0);
    dma_list.delete(chosen);
  endfunction

  // PORT EVENTS
  longint last_accept = -10;

  function automatic void accept_request();
    accepted_t request;
    if (cycle == last_accept + 1) fail("requests accepted on two consecutive clk edges");
    last_accept = cycle;
    if (trace_on) $display("trace %0d request wr_id %04h sq %0d handle %06h length %0d", cycle, req_data[119:104],
                           req_data[29:24], req_data[23:0], req_data[47:32]);
    request_taken = cycle;
    request.data = req_data;
    request.accept = cycle;
    request.tick_low = tick_low;
    request.stall_mark = hdr_stall_count;
    request.head = (waiting[req_data[29:24]].size() == 0);
    waiting[req_data[29:24]].push_back(request);
    waiting_total++;
    accept_count++;
    last_progress = cycle;
  endfunction

  bit core_quiet = 0;
  bit reset_seen = 0;

  function automatic void receive_descriptor();
    logic [5:0] sq;
    accepted_t request;
    int latency;
    sq = hdr_data[21:16];
    if (trace_on) $display("trace %0d descriptor wr_id %04h sq %0d handle %06h replayed %0d conform %0d tokens %0d stamp %0d path_error %0d parity_error %0d",
                           cycle, hdr_data[15:0], sq, hdr_data[111:88], hdr_data[43], hdr_data[40], hdr_data[63:48],
                           hdr_data[86:64], hdr_data[41], hdr_data[42]);
    descriptor_count++;
    last_progress = cycle;
    if (core_quiet) fail("hdr_valid transfer while the core is in reset");
    if (waiting[sq].size() == 0) begin
      fail($sformatf("descriptor wr_id %04h for sq %0d with no request waiting in that queue", hdr_data[15:0], sq));
      return;
    end
    if (waiting[sq][0].data[119:104] !== hdr_data[15:0]) begin
      int position;
      position = -1;
      foreach (waiting[sq][k]) if (position < 0 && waiting[sq][k].data[119:104] === hdr_data[15:0]) position = k;
      fail($sformatf("sq %0d order: descriptor wr_id %04h arrived while wr_id %04h (accepted at cycle %0d) was first in the queue%s",
                     sq, hdr_data[15:0], waiting[sq][0].data[119:104], waiting[sq][0].accept,
                     (position < 0) ? ", and no such request waits" : ""));
      if (position < 0) return;
      request = waiting[sq][position];
      waiting[sq].delete(position);
    end else begin
      request = waiting[sq].pop_front();
    end
    waiting_total--;
    if (replay_wr_id.exists(int'(request.data[23:0])) && replay_wr_id[int'(request.data[23:0])] == request.data[119:104]) begin
      replay_wr_id.delete(int'(request.data[23:0]));
      replay_fill.delete(int'(request.data[23:0]));
    end
    latency = int'(cycle - request.accept);
    if ((hdr_data[43] || hdr_data[42]) && last_contention < cycle) last_contention = cycle;

    // Fills, replays and maintenance take issue slots, so a hit near them is timed apart.
    if (!hdr_data[43] && hdr_stall_count == request.stall_mark && last_contention >= request.accept - 12) begin
      contended_samples++;
      if (latency > contended_max) contended_max = latency;
    end else if (!hdr_data[43] && hdr_stall_count == request.stall_mark && !latency_by_run) begin
      latency_samples++;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency > 7)
        fail($sformatf("descriptor wr_id %04h with replayed clear left %0d clk edges after its request (at most 7)",
                       hdr_data[15:0], latency));
    end
    descriptor_replayed[int'(hdr_data[15:0])] = hdr_data[43];
    descriptor_seen[int'(hdr_data[15:0])] = 1;
    descriptor_rate[int'(hdr_data[15:0])] = {hdr_data[40], hdr_data[63:48]};
    descriptor_stamp[int'(hdr_data[15:0])] = hdr_data[86:64];
    if (keep_descriptor_cycles) begin
      descriptor_cycles.push_back(cycle);
      descriptor_ticks.push_back(longint'(hdr_data[86:64]));
      descriptor_latencies.push_back(latency);
    end
    n_desc++;
    if (!hdr_data[40]) n_exceed++;
    if (hdr_data[42]) n_parity++;
    if (hdr_data[41]) n_path_error++;
    if (hdr_data[42] && !parity_run) fail($sformatf("descriptor wr_id %04h has parity_error set with no fault injected", hdr_data[15:0]));
    if (case_loaded) case_compare(request, hdr_data);
    check_descriptor(request, hdr_data);
  endfunction

  function automatic void receive_fetch();
    logic [23:0] index;
    logic [5:0] entry;
    logic generation;
    longint first;
    int asking;
    accepted_t only;
    DmaFetch item;
    index = fetch_data[23:0];
    entry = fetch_data[29:24];
    generation = fetch_data[30];
    if (trace_on) $display("trace %0d fetch handle %06h entry %0d generation %0d", cycle, index, entry, generation);
    n_fetch++;
    last_progress = cycle;
    fetch_log.push_back(index);
    fetch_entry_log.push_back({entry, index});
    if (core_quiet) fail("fetch_valid transfer while the core is in reset");
    if (fetch_data[63:31] != '0) fail($sformatf("fetch request %016h has reserved bits set", fetch_data));
    if (outstanding_fetches != 0 && int'(entry) >= outstanding_fetches)
      fail($sformatf("fetch request uses entry %0d of %0d", entry, outstanding_fetches));
    if (!generation_known) begin
      generation_known = 1;
      current_generation = generation;
    end else if (generation !== current_generation) begin
      fail($sformatf("fetch of handle %06h carries generation %0d, expected %0d", index, generation, current_generation));
    end

    // the request that missed is still waiting
    first = NEVER;
    asking = 0;
    foreach (waiting[q]) begin
      foreach (waiting[q][k]) begin
        if (waiting[q][k].data[23:0] == index) begin
          asking++;
          only = waiting[q][k];
          if (waiting[q][k].accept < first) first = waiting[q][k].accept;
        end
      end
    end
    if (first == NEVER) fail($sformatf("fetch of handle %06h that no waiting request asked for", index));
    if (first < cycle - 12 && last_contention < cycle) last_contention = cycle;

    // When the request due to replay is the only one of its handle still waiting, this fetch is its own second miss.
    if (replay_wr_id.exists(int'(index))) begin
      if (asking == 1 && only.data[119:104] == replay_wr_id[int'(index)])
        fail($sformatf("handle %06h fetched again by request wr_id %04h, which waited at its queue's head for the fill accepted at cycle %0d and had not replayed",
                       index, only.data[119:104], replay_fill[int'(index)]));
      if (asking == 1) begin
        replay_wr_id.delete(int'(index));
        replay_fill.delete(int'(index));
      end
    end

    // one fetch per handle and per entry
    foreach (dma_list[i]) begin
      if (dma_list[i].epoch != epoch) continue;
      if (dma_list[i].index == index && stale_status(dma_list[i], cycle) == 0)
        fail($sformatf("second fetch of handle %06h while its fetch on entry %0d is outstanding", index, dma_list[i].entry));
      else if (dma_list[i].entry == entry && (stale_status(dma_list[i], cycle) == 0 || dma_list[i].index == index))
        fail($sformatf("entry %0d reused for handle %06h while its fetch of %06h is outstanding", entry, index, dma_list[i].index));
    end
    if (fill_presented && !fill_bogus && fill_item.epoch == epoch && !(fill_valid && fill_ready)) begin
      if ((fill_item.index == index && stale_status(fill_item, cycle) == 0) ||
          (fill_item.entry == entry && (stale_status(fill_item, cycle) == 0 || fill_item.index == index)))
        fail($sformatf("fetch of handle %06h entry %0d while the fill of entry %0d handle %06h is still being offered",
                       index, entry, fill_item.entry, fill_item.index));
    end

    item = new();
    item.index = index;
    item.entry = entry;
    item.generation = generation;
    item.epoch = epoch;
    item.version = version_of(index);
    item.fetch_cycle = cycle;
    item.first_request = first;
    item.miss_known = (asking == 1) && only.head && !parity_run;
    item.miss_wr_id = only.data[119:104];
    item.due = cycle + dma_latency + ((dma_spread > 0) ? random_below(dma_spread) : 0);
    if (error_index.exists(int'(index))) begin
      item.error = 1;
      error_index.delete(int'(index));
    end else begin
      item.error = (dma_error_per_mille > 0) && (random_below(1000) < dma_error_per_mille);
    end
    item.hold = dma_hold_new || hold_index.exists(int'(index));
    dma_list.push_back(item);
    get_handle(index).mark_invalid(cycle, cycle);
    parity_first_error.delete(int'(index));
  endfunction

  function automatic void fill_transferred();
    int status;
    DmaFetch item;
    item = fill_item;
    if (last_contention < cycle + 40) last_contention = cycle + 40;
    if (trace_on) $display("trace %0d fill handle %06h entry %0d generation %0d error %0d unrequested %0d", cycle, item.index,
                           item.entry, item.generation, item.error, fill_bogus);
    last_progress = cycle;
    n_fill_total++;
    if (fill_bogus || item.epoch != epoch) status = 2;
    else status = stale_status(item, cycle);
    if (status == 2) begin
      n_fill_drop++;
      return;
    end
    if (status == 1) begin
      n_fill_maybe++;
      if (item.error) n_fill_error_maybe++;
    end else begin
      n_fill_accept++;
      if (item.error) n_fill_error++;
      if (item.miss_known) begin
        replay_wr_id[int'(item.index)] = item.miss_wr_id;
        replay_fill[int'(item.index)] = cycle;
      end
    end
    begin
      FillEvent event_record;
      event_record = new();
      event_record.fetch_cycle = item.fetch_cycle;
      event_record.fill_cycle = cycle;
      event_record.version = item.version;
      event_record.record = path_record(item.index, item.version);
      event_record.error = item.error;
      event_record.maybe = (status == 1);
      get_handle(item.index).add_fill(event_record);
    end
  endfunction

  // Core reset taking effect: the block forgets every request, handle, entry and count.
  function automatic void flush_core();
    int lost;
    lost = waiting_total;
    foreach (waiting[q]) waiting[q].delete();
    waiting_total = 0;
    handles.delete();
    invalidate_all_from.delete();
    invalidate_all_at.delete();
    windows.delete();
    replay_wr_id.delete();
    replay_fill.delete();
    epoch++;
    if (generation_known) current_generation = ~current_generation;
    clear_counts();
    tick_running = 0;
    core_quiet = 1;
    reset_seen = 1;
    if (lost != 0) note($sformatf("core reset: %0d accepted requests lost", lost));
  endfunction

  // PORT MONITOR
  int core_low_edges = 0;
  longint core_high_edges = 0;
  bit waiting_ready = 0;
  longint ready_rise_count = 0;
  longint ready_rise_cycle = 0;
  bit ready_rise_request = 0;
  bit ready_rise_fill = 0;
  longint fill_rise_count = 0;
  bit fill_ready_waiting = 0;
  bit monitor_armed = 0;
  logic [1:0] ready_last_accept = 2'b00;
  bit hdr_hold = 0;
  logic [767:0] hdr_held;
  bit fetch_hold = 0;
  logic [63:0] fetch_held;

  always @(posedge clk) begin
    cycle++;
    if (hdr_ready !== 1'b1) hdr_stall_count++;
    if (maintenance_open != 0 && last_contention < cycle) last_contention = cycle;
    tick_advance();

    // core reset at the port
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (trace_on && core_low_edges <= RESET_EDGE + 1)
        $display("trace %0d reset edge %0d: req_ready %b fill_ready %b hdr_valid %b fetch_valid %b", cycle, core_low_edges,
                 req_ready, fill_ready, hdr_valid, fetch_valid);
      if (core_low_edges >= RESET_EDGE && (req_ready !== 1'b0 || fill_ready !== 1'b0))
        fail($sformatf("req_ready %b fill_ready %b at clk edge %0d after rst_n fell", req_ready, fill_ready, core_low_edges));
    end else begin
      if (core_low_edges != 0) begin
        core_high_edges = 0;
        waiting_ready = 1;
        fill_ready_waiting = 1;
        tick_start();
      end
      core_low_edges = 0;
      core_high_edges++;
    end

    if (rst_n === 1'b1 && waiting_ready && req_ready === 1'b1) begin
      if (core_high_edges < 256)
        fail($sformatf("req_ready rose %0d clk edges after rst_n rose, before the 256-cycle sweep", core_high_edges));
      waiting_ready = 0;
      core_quiet = 0;
      monitor_armed = 1;
      ready_rise_count++;
      ready_rise_cycle = cycle;
      ready_rise_request = (req_valid === 1'b1);
      tick_reloaded();
    end
    if (rst_n === 1'b1 && fill_ready_waiting && fill_ready === 1'b1) begin
      if (core_high_edges < 256)
        fail($sformatf("fill_ready rose %0d clk edges after rst_n rose, before the 256-cycle sweep", core_high_edges));
      fill_ready_waiting = 0;
      ready_rise_fill = fill_presented;
      fill_rise_count++;
    end

    // no unknown control outputs once out of reset
    if (monitor_armed && rst_n === 1'b1) begin
      if ($isunknown({req_ready, hdr_valid, fetch_valid, fill_ready}))
        fail($sformatf("unknown control output: req_ready %b hdr_valid %b fetch_valid %b fill_ready %b",
                       req_ready, hdr_valid, fetch_valid, fill_ready));
      if (hdr_valid === 1'b1 && $isunknown(hdr_data)) fail("hdr_data unknown while hdr_valid");
      if (fetch_valid === 1'b1 && $isunknown(fetch_data)) fail("fetch_data unknown while fetch_valid");
    end

    // outputs straight from flops
    if (outputs_early_valid && reset_seen &&
        outputs_early !== {req_ready, hdr_valid, hdr_data, fetch_valid, fetch_data, fill_ready})
      fail("a clk-domain output changed between clk edges, after the inputs moved");
    outputs_early_valid = 0;

    // outputs held until taken, up to the last edge before the logic can be reset
    if (core_low_edges <= LAST_ACCEPT_EDGE) begin
      if (hdr_hold && (hdr_valid !== 1'b1 || hdr_data !== hdr_held))
        fail("hdr_valid or hdr_data changed before the transfer");
      if (fetch_hold && (fetch_valid !== 1'b1 || fetch_data !== fetch_held))
        fail("fetch_valid or fetch_data changed before the transfer");
    end

    // An output held on the fourth edge and gone on the fifth shows that the logic was reset on the
    // fourth, so the synchronizer resolved on time and no request or fill could transfer on that edge.
    if (core_low_edges == RESET_EDGE && ready_last_accept != 2'b00 &&
        ((hdr_hold && hdr_valid !== 1'b1) || (fetch_hold && fetch_valid !== 1'b1)))
      fail($sformatf("an output held on clk edge %0d after rst_n fell was dropped on the next, so the core was reset on it, yet req_ready %b fill_ready %b on it",
                     LAST_ACCEPT_EDGE, ready_last_accept[1], ready_last_accept[0]));
    if (core_low_edges == LAST_ACCEPT_EDGE) ready_last_accept = {req_ready, fill_ready};

    // Nothing is held before the first core reset has acted, because the outputs have no defined
    // value from power-up until then and a valid seen there may be dropped by that reset.
    hdr_hold = reset_seen && (hdr_valid === 1'b1) && (hdr_ready !== 1'b1) && !core_quiet;
    hdr_held = hdr_data;
    fetch_hold = reset_seen && (fetch_valid === 1'b1) && (fetch_ready !== 1'b1) && !core_quiet;
    fetch_held = fetch_data;

    // transfers, judged once the first reset has acted
    if (reset_seen) begin
      if (req_valid === 1'b1 && req_ready === 1'b1) accept_request();
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) receive_descriptor();
      if (fetch_valid === 1'b1 && fetch_ready === 1'b1) receive_fetch();
      if (fill_presented && fill_ready === 1'b1) begin
        fill_transferred();
        fill_presented = 0;
      end
    end
    if (core_low_edges == RESET_EDGE) flush_core();

    // watchdogs
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s passed %0d clk cycles", test_name, watchdog_cycles);
      $finish;
    end
    if (waiting_total != 0 && cycle - last_progress > 60000) begin
      $display("BENCH FAIL no request, descriptor, fetch or fill for 60000 cycles with %0d requests waiting", waiting_total);
      $finish;
    end

    // sink and DMA engine
    if (!reset_seen || sink_block) begin
      next_hdr_ready = 1'b0;
    end else if (hdr_stall_left > 0) begin
      hdr_stall_left--;
      next_hdr_ready = 1'b0;
    end else if (hdr_stall_per_mille > 0 && random_below(1000) < hdr_stall_per_mille) begin
      hdr_stall_left = 20 + random_below(180);
      next_hdr_ready = 1'b0;
    end else if (hdr_ready_per_mille >= 1000) begin
      next_hdr_ready = 1'b1;
    end else begin
      next_hdr_ready = random_below(1000) < hdr_ready_per_mille;
    end
    if (!reset_seen || sink_block) next_fetch_ready = 1'b0;
    else if (fetch_ready_per_mille >= 1000) next_fetch_ready = 1'b1;
    else next_fetch_ready = random_below(1000) < fetch_ready_per_mille;
    if (!fill_presented) choose_fill();
  end

  // APB reset at the port
  int apb_low_edges = 0;
  bit apb_armed = 0;
  logic apb_seen_ready = 1'b0;
  logic apb_seen_error = 1'b0;
  logic [31:0] apb_seen_data = '0;
  logic apb_seen_reset_n = 1'b0;

  logic [33:0] apb_outputs_early = '0;
  bit apb_outputs_early_valid = 0;

  initial begin : apb_output_sampler
    forever begin
      @(posedge apb_pclk);
      #0.5;
      apb_outputs_early = {apb_pready, apb_pslverr, apb_prdata};
      apb_outputs_early_valid = 1;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_outputs_early_valid && apb_armed && apb_outputs_early !== {apb_pready, apb_pslverr, apb_prdata})
      fail("an APB output changed between apb_pclk edges, after the inputs moved");
    apb_outputs_early_valid = 0;
    apb_seen_ready = apb_pready;
    apb_seen_error = apb_pslverr;
    apb_seen_data = apb_prdata;
    apb_seen_reset_n = apb_presetn;
    if (apb_presetn !== 1'b1) begin
      apb_low_edges++;
      if (apb_low_edges >= RESET_EDGE && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high at apb_pclk edge %0d after apb_presetn fell", apb_low_edges));
    end else begin
      apb_low_edges = 0;
      if (apb_armed && $isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown");
    end
  end

  // APB MASTER
  // One process runs every access, so the tasks below stay small where they are inlined.
  real apb_last_ns = 0.0;
  bit apb_busy = 0;
  bit apb_request = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_abandoned;

  // APB inputs change 1 ns after the apb_pclk edge, and results come from the samples taken at the edge.
  task automatic next_apb_point();
    @(posedge apb_pclk);
    #1.0;
  endtask

  initial begin : apb_master
    int waits;
    real started;
    forever begin
      next_apb_point();
      if (!apb_request) continue;
      apb_result_abandoned = 0;
      apb_result_data = '0;
      apb_result_error = 0;
      while (apb_seen_reset_n !== 1'b1) next_apb_point();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      started = $realtime;
      next_apb_point();
      if (apb_seen_reset_n !== 1'b1) begin
        apb_result_abandoned = 1;
      end else begin
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          next_apb_point();
          if (apb_seen_reset_n !== 1'b1) begin
            apb_result_abandoned = 1;
            break;
          end
          if (apb_seen_ready === 1'b1) break;
          waits++;
          if (waits > 3000) begin
            fail($sformatf("APB access to %03h not completed within 30 us", apb_request_address));
            apb_result_abandoned = 1;
            break;
          end
        end
        if (!apb_result_abandoned) begin
          apb_result_data = apb_seen_data;
          apb_result_error = apb_seen_error;
          if (waits == 0) fail($sformatf("APB access to %03h completed without a wait state", apb_request_address));
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_last_ns = $realtime - started;
      if (trace_on) $display("trace %0d apb %s %03h data %08h pslverr %0d abandoned %0d after %0.1f ns", cycle,
                             apb_request_write ? "write" : "read", apb_request_address,
                             apb_request_write ? apb_request_data : apb_result_data, apb_result_error,
                             apb_result_abandoned, apb_last_ns);
      apb_request = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit abandoned);
    while (apb_busy) next_apb_point();
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request = 1;
    while (apb_request) next_apb_point();
    rdata = apb_result_data;
    slverr = apb_result_error;
    abandoned = apb_result_abandoned;
    apb_busy = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit abandoned;
    apb_access(1'b1, address, data, rdata, slverr, abandoned);
    if (abandoned) fail($sformatf("APB write to %03h abandoned", address));
    else if (slverr) fail($sformatf("APB write of %08h to %03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit abandoned;
    apb_access(1'b0, address, 32'd0, data, slverr, abandoned);
    if (abandoned) fail($sformatf("APB read of %03h abandoned", address));
    else if (slverr) fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, value));
  endtask

  task automatic set_profile(int profile, int unsigned rate, int unsigned burst);
    apb_write(12'h100 + 12'(8 * profile), rate);
    rate_table[profile] = rate;
    apb_write(12'h104 + 12'(8 * profile), burst);
    burst_table[profile] = burst;
  endtask

  task automatic set_tick(int unsigned value);
    tick_change_begin(value);
    apb_write(TICK_ADDRESS, value);
    tick_change_end(value);
  endtask

  task automatic set_ctrl(logic [1:0] value);
    apb_write(CTRL_ADDRESS, {30'd0, value});
    ctrl_value = value;
  endtask

  task automatic invalidate(logic [23:0] index);
    int position;
    apb_write(MAINT_INDEX_ADDRESS, {8'd0, index});
    windows.push_back('{1'b0, index, cycle, NEVER});
    replay_wr_id.delete(int'(index));
    replay_fill.delete(int'(index));
    position = windows.size() - 1;
    maintenance_open++;
    if (trace_on) $display("trace %0d invalidate handle %06h starts", cycle, index);
    apb_write(MAINT_ADDRESS, 32'd1);
    maintenance_open--;
    windows[position].done = cycle;
    if (trace_on) $display("trace %0d invalidate handle %06h done", cycle, index);
    get_handle(index).mark_invalid(windows[position].start, cycle);
  endtask

  task automatic invalidate_all();
    int position;
    windows.push_back('{1'b1, 24'd0, cycle, NEVER});
    replay_wr_id.delete();
    replay_fill.delete();
    position = windows.size() - 1;
    maintenance_open++;
    if (trace_on) $display("trace %0d invalidate all starts", cycle);
    apb_write(MAINT_ADDRESS, 32'd2);
    maintenance_open--;
    windows[position].done = cycle;
    if (trace_on) $display("trace %0d invalidate all done", cycle);
    invalidate_all_from.push_back(windows[position].start);
    invalidate_all_at.push_back(cycle);
  endtask

  task automatic read_counter(logic [11:0] address, output longint value);
    logic [31:0] data;
    apb_read(address, data);
    value = longint'(data);
  endtask

  task automatic check_counters(string when);
    longint value;
    read_counter(CNT_DESC_ADDRESS, value);
    if (value != n_desc) fail($sformatf("%s: CNT_DESC %0d, expected %0d", when, value, n_desc));
    read_counter(CNT_EXCEED_ADDRESS, value);
    if (value != n_exceed) fail($sformatf("%s: CNT_EXCEED %0d, expected %0d", when, value, n_exceed));
    read_counter(CNT_PARITY_ADDRESS, value);
    if (value != n_parity) fail($sformatf("%s: CNT_PARITY %0d, expected %0d", when, value, n_parity));
    read_counter(CNT_HIT_ADDRESS, value);
    if (value != n_desc - n_path_error - n_parity)
      fail($sformatf("%s: CNT_HIT %0d, expected %0d descriptors without path or parity error",
                     when, value, n_desc - n_path_error - n_parity));
    read_counter(CNT_MISS_ADDRESS, value);
    if (value != n_fetch) fail($sformatf("%s: CNT_MISS %0d, expected %0d fetch requests", when, value, n_fetch));
    begin
      longint filled;
      longint dropped;
      read_counter(CNT_FILL_ADDRESS, filled);
      read_counter(CNT_FILL_DROP_ADDRESS, dropped);
      if (filled < n_fill_accept || filled > n_fill_accept + n_fill_maybe)
        fail($sformatf("%s: CNT_FILL %0d, expected %0d to %0d", when, filled, n_fill_accept, n_fill_accept + n_fill_maybe));
      if (dropped < n_fill_drop || dropped > n_fill_drop + n_fill_maybe)
        fail($sformatf("%s: CNT_FILL_DROP %0d, expected %0d to %0d", when, dropped, n_fill_drop, n_fill_drop + n_fill_maybe));
      if (filled + dropped != n_fill_total)
        fail($sformatf("%s: CNT_FILL %0d plus CNT_FILL_DROP %0d differ from the %0d fills sent", when, filled, dropped, n_fill_total));
    end
    read_counter(CNT_FILL_ERROR_ADDRESS, value);
    if (value < n_fill_error || value > n_fill_error + n_fill_error_maybe)
      fail($sformatf("%s: CNT_FILL_ERROR %0d, expected %0d to %0d", when, value, n_fill_error, n_fill_error + n_fill_error_maybe));
  endtask

  task automatic read_occupancy(output int entries, output int parked);
    logic [31:0] data;
    apb_read(OCCUPANCY_ADDRESS, data);
    entries = int'(data[7:0]);
    parked = int'(data[23:16]);
    if (int'(data[15:8]) != outstanding_fetches)
      fail($sformatf("OCCUPANCY[15:8] reads %0d, earlier %0d", data[15:8], outstanding_fetches));
    if (data[31:24] != 8'd0) fail($sformatf("OCCUPANCY[31:24] reads %02h", data[31:24]));
  endtask

  // TEST HELPERS
  bit used_index[int];

  function automatic logic [23:0] fresh_index(int set);
    logic [23:0] index;
    forever begin
      index[23:8] = 16'(random32());
      index[7:0] = (set < 0) ? 8'(random32()) : 8'(set);
      if (index[23:16] == 8'hFF) continue;
      if (used_index.exists(int'(index))) continue;
      used_index[int'(index)] = 1;
      return index;
    end
  endfunction

  function automatic logic [23:0] fresh_index_profile(int set, int profile);
    logic [23:0] index;
    forever begin
      index[23:8] = 16'(random32());
      index[7:0] = (set < 0) ? 8'(random32()) : 8'(set);
      if (index[23:16] == 8'hFF) continue;
      if (used_index.exists(int'(index))) continue;
      if (path_record(index, version_of(index))[215:212] != 4'(profile)) continue;
      used_index[int'(index)] = 1;
      return index;
    end
  endfunction

  function automatic logic [3:0] profile_of(logic [23:0] index);
    return path_record(index, version_of(index))[215:212];
  endfunction

  function automatic logic [127:0] make_request(logic [23:0] index, int sq, int length);
    logic [127:0] data;
    data = {random32(), random32(), random32(), random32()};
    data[23:0] = index;
    data[29:24] = 6'(sq);
    data[47:32] = 16'(length);
    data[119:104] = next_wr_id;
    next_wr_id++;
    return data;
  endfunction

  function automatic logic [15:0] send(logic [23:0] index, int sq, int length, int gap = 0);
    drive_t item;
    item.data = make_request(index, sq, length);
    item.gap = gap;
    drive_queue.push_back(item);
    return item.data[119:104];
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 60) return random_below(1025);
    if (pick < 85) return 1025 + random_below(3072);
    if (pick < 97) return random_below(64);
    return 60000 + random_below(5536);
  endfunction

  function automatic int random_gap();
    int pick;
    pick = random_below(100);
    if (pick < 80) return 0;
    if (pick < 95) return 1 + random_below(4);
    return 5 + random_below(60);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    forever begin
      @(posedge clk);
      if (drive_queue.size() == 0 && req_valid !== 1'b1 && waiting_total == 0 && dma_open() == 0) break;
      if (cycle > deadline) begin
        fail($sformatf("%s did not finish within %0d cycles: %0d requests queued, %0d waiting, %0d fetches open",
                       what, limit, drive_queue.size(), waiting_total, dma_open()));
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_accepted(longint count, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (accept_count < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: only %0d of %0d requests accepted within %0d cycles", what, accept_count, count, limit));
        break;
      end
    end
  endtask

  task automatic wait_fetches(longint count, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (fetch_log.size() < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: only %0d of %0d fetch requests within %0d cycles", what, fetch_log.size(), count, limit));
        break;
      end
    end
  endtask

  task automatic wait_core_ready(longint rises_before, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (ready_rise_count == rises_before) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("req_ready did not rise within %0d cycles of the core reset", limit));
        break;
      end
    end
  endtask

  // Pulls rst_n low at offset_ns from now and lets it go low_cycles clk edges later, between edges.
  task automatic core_reset(real offset_ns, int low_cycles, bit wait_ready);
    longint rises;
    rises = ready_rise_count;
    #(offset_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    if (wait_ready) wait_core_ready(rises, 20000);
  endtask

  task automatic apb_reset(int low_cycles);
    #(1.3);
    apb_presetn = 1'b0;
    repeat (low_cycles) @(posedge apb_pclk);
    #(2.7);
    apb_presetn = 1'b1;
  endtask

  // Both resets, then TICK first so no tick falls at its reset value before it is set
  task automatic start_run(int unsigned first_tick = 799);
    logic [31:0] data;
    longint rises;
    rises = ready_rise_count;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (16) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b1;
    #(2.9);
    apb_presetn = 1'b1;
    apb_armed = 1;
    wait_core_ready(rises, 20000);
    if (first_tick != 799) set_tick(first_tick);
    apb_read(OCCUPANCY_ADDRESS, data);
    outstanding_fetches = int'(data[15:8]);
    if (outstanding_fetches < 16 || outstanding_fetches > 48)
      fail($sformatf("OCCUPANCY gives %0d fetch entries, outside 16 to 48", outstanding_fetches));
    for (int p = 0; p < 16; p++) begin
      rate_table[p] = 0;
      burst_table[p] = 0;
    end
    note($sformatf("run %s: %0d fetch entries, clk period %0.3f ns", test_name, outstanding_fetches, period_ns));
  endtask

  task automatic random_profiles();
    for (int p = 0; p < 16; p++) begin
      set_profile(p, random_below(41), 8 + random_below(3000));
    end
  endtask

  task automatic finish_run();
    wait_cycles(8);
    if (latency_samples > 0)
      note($sformatf("hit latency %0d to %0d clk edges over %0d descriptors", latency_min, latency_max, latency_samples));
    if (contended_samples > 0)
      note($sformatf("hits behind fills, replays or maintenance: %0d, longest %0d clk edges", contended_samples, contended_max));
    $display("FIGURE cycles %0d", cycle);
    #(period_ns * 0.3);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  // Requests from many queues to resident handles, back to back
  task automatic hit_stream(logic [23:0] pool[$], int count, int first_queue, int queues);
    for (int k = 0; k < count; k++) begin
      void'(send(pool[random_below(pool.size())], first_queue + random_below(queues), random_length(), 0));
    end
  endtask

  task automatic warm(logic [23:0] pool[$]);
    foreach (pool[i]) void'(send(pool[i], i % 64, 0, 0));
    wait_idle(100000, "warm-up");
  endtask

  // TEST: CASE FILES
  task automatic test_case(string name, int latency, bit measure);
    longint steady_first;
    longint steady_last;
    if (!load_case(name)) begin
      start_run();
      return;
    end
    start_run(case_config[0]);
    set_ctrl(case_config[1][1:0]);
    for (int p = 0; p < 16; p++) set_profile(p, case_config[4 + 2 * p], case_config[5 + 2 * p]);
    dma_latency = latency;
    keep_descriptor_cycles = measure;
    begin
      longint gaps;
      gaps = 0;
      for (int k = 0; k < case_count; k++) gaps += case_requests[k][159:128];
      watchdog_cycles = cycle + gaps + 40 * case_count + 100000;
    end
    for (int k = 0; k < case_count; k++) begin
      drive_t item;
      item.data = case_requests[k][127:0];
      item.gap = int'(case_requests[k][159:128]);
      drive_queue.push_back(item);
    end
    wait_idle(int'(watchdog_cycles - cycle), {"case ", name});

    begin
      int missing;
      missing = 0;
      for (int k = 0; k < case_count; k++) if (!case_seen.exists(k)) missing++;
      if (missing != 0) fail($sformatf("case %s: %0d of %0d requests got no descriptor", name, missing, case_count));
    end

    // fetch requests as a sorted multiset
    if (case_fetches[0] != 32'hFFFF_FFFF) begin
      logic [23:0] expected[$];
      logic [23:0] seen[$];
      for (int i = 0; i < int'(case_fetches[0]); i++) expected.push_back(case_fetches[i + 1][23:0]);
      seen = fetch_log;
      expected.sort();
      seen.sort();
      if (seen.size() != expected.size()) begin
        fail($sformatf("case %s: %0d fetch requests, the reference model expects %0d", name, seen.size(), expected.size()));
      end else begin
        foreach (seen[i]) begin
          if (seen[i] != expected[i]) begin
            fail($sformatf("case %s: fetched handle %06h where the reference model has %06h", name, seen[i], expected[i]));
            break;
          end
        end
      end
    end
    check_counters({"case ", name});

    // throughput over the longest back-to-back stretch
    if (measure) begin
      int run_first;
      int run_length;
      int best_first;
      int best_length;
      longint count;
      real mrps;
      run_length = 0;
      best_length = 0;
      best_first = 0;
      run_first = 0;
      for (int k = 0; k < case_count; k++) begin
        if (case_requests[k][159:128] == 0) begin
          if (run_length == 0) run_first = k;
          run_length++;
          if (run_length > best_length) begin
            best_length = run_length;
            best_first = run_first;
          end
        end else begin
          run_length = 0;
        end
      end
      if (best_length < 1000) begin
        fail($sformatf("case %s has no back-to-back stretch of 1000 requests to measure", name));
      end else begin
        steady_first = NEVER;
        steady_last = 0;
        for (int k = best_first + 100; k < best_first + best_length - 100; k++) begin
          if (case_cycle.exists(k)) begin
            if (case_cycle[k] < steady_first) steady_first = case_cycle[k];
            if (case_cycle[k] > steady_last) steady_last = case_cycle[k];
          end
        end
        count = 0;
        foreach (descriptor_cycles[i]) begin
          if (descriptor_cycles[i] >= steady_first && descriptor_cycles[i] <= steady_last) count++;
        end
        mrps = real'(count - 1) * 1000.0 / (real'(steady_last - steady_first) * period_ns);
        $display("FIGURE hit_mrps %0.3f", mrps);
        $display("FIGURE steady_start_ns %0.3f", (real'(steady_first) - 0.5) * period_ns);
        $display("FIGURE steady_end_ns %0.3f", (real'(steady_last) - 0.5) * period_ns);
        if (mrps < 400.0)
          fail($sformatf("sustained hit rate %0.3f M descriptors/s, below 400 (%0d descriptors in %0d cycles)",
                         mrps, count, steady_last - steady_first));
      end
    end
  endtask

  // TEST: MISS THROUGHPUT
  task automatic test_miss();
    int total;
    real mrps;
    real ceiling;
    longint first;
    longint last;
    start_run();
    random_profiles();
    dma_latency = 1200;
    keep_descriptor_cycles = 1;
    total = 1600;
    watchdog_cycles = cycle + 400000;
    for (int k = 0; k < total; k++) void'(send(fresh_index(-1), random_below(64), random_length(), 0));
    wait_idle(350000, "miss run");
    if (descriptor_cycles.size() != total) begin
      fail($sformatf("miss run: %0d descriptors for %0d requests", descriptor_cycles.size(), total));
    end else begin
      first = descriptor_cycles[300];
      last = descriptor_cycles[total - 200];
      mrps = real'(total - 500) * 1000.0 / (real'(last - first) * period_ns);
      ceiling = real'(outstanding_fetches) * 1000.0 / (real'(dma_latency) * period_ns);
      $display("FIGURE miss_mrps %0.3f", mrps);
      note($sformatf("miss throughput %0.3f M/s with %0d entries and a %0d-cycle fill latency (ceiling %0.3f)",
                     mrps, outstanding_fetches, dma_latency, ceiling));
      if (mrps < 0.8 * ceiling)
        fail($sformatf("miss throughput %0.3f M/s is below 80%% of the %0.3f M/s that %0d entries allow",
                       mrps, ceiling, outstanding_fetches));
    end
    if (n_fetch < total) fail($sformatf("miss run: %0d fetch requests for %0d distinct handles", n_fetch, total));
    note($sformatf("miss run: %0d fetch requests for %0d distinct handles", n_fetch, total));
    check_counters("miss run");
  endtask

  // TEST: BACK-PRESSURE, RANDOM FILL ORDER AND INVALIDATES
  task automatic test_backpressure();
    logic [23:0] pool[$];
    start_run();
    random_profiles();
    set_tick(15);
    dma_latency = 30;
    dma_spread = 300;
    dma_random_order = 1;
    fetch_ready_per_mille = 700;
    hdr_ready_per_mille = 750;
    hdr_stall_per_mille = 2;
    for (int s = 0; s < 40; s++) for (int w = 0; w < 6; w++) pool.push_back(fresh_index(8 + s * 5));
    watchdog_cycles = cycle + 600000;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 250; k++) begin
        void'(send(pool[random_below(pool.size())], random_below(64), random_length(), random_gap()));
      end
      wait_cycles(200 + random_below(800));
      for (int i = 0; i < 2; i++) begin
        logic [23:0] victim;
        victim = pool[random_below(pool.size())];
        bump_version(victim);
        invalidate(victim);
      end
      if (round % 4 == 3) begin
        for (int i = 0; i < 8; i++) bump_version(pool[random_below(pool.size())]);
        invalidate_all();
      end
    end
    wait_idle(300000, "back-pressure run");
    hdr_ready_per_mille = 1000;
    hdr_stall_per_mille = 0;
    check_counters("back-pressure run");
  endtask

  // TEST: ERROR FILLS AND DROPPED FILLS
  task automatic test_errors();
    logic [23:0] pool[$];
    start_run();
    random_profiles();
    set_tick(31);
    dma_latency = 40;
    dma_spread = 200;
    dma_random_order = 1;
    dma_error_per_mille = 120;
    dma_bogus_per_mille = 30;
    hdr_ready_per_mille = 900;
    fetch_ready_per_mille = 850;
    for (int s = 0; s < 30; s++) for (int w = 0; w < 5; w++) pool.push_back(fresh_index(3 + s * 7));
    watchdog_cycles = cycle + 400000;
    for (int k = 0; k < 2000; k++) void'(send(pool[random_below(pool.size())], random_below(64), random_length(), random_gap()));
    wait_idle(300000, "error run");
    dma_bogus_per_mille = 0;
    dma_error_per_mille = 0;
    hdr_ready_per_mille = 1000;
    fetch_ready_per_mille = 1000;
    wait_idle(2000, "error run drain");
    if (n_path_error == 0) fail("error run: no descriptor with path_error, so error fills went untested");
    if (n_fill_drop == 0) fail("error run: no fill dropped, so dropped fills went untested");
    note($sformatf("error run: %0d path_error descriptors, %0d error fills, %0d fills dropped",
                   n_path_error, n_fill_error, n_fill_drop));
    check_counters("error run");
  endtask

  // TEST: PARITY ERRORS
  task automatic test_parity();
    int fault;
    logic [23:0] pool[$];
    logic [23:0] corrupted[$];
    longint errors;
    longint fetches;
    longint loop_start;
    int round_cycles;
    int service_cycles;
    int bound;
    int repeated;
    if (!$value$plusargs("parity_fault=%d", fault) || fault < 1) begin
      start_run();
      fail("parity run needs +parity_fault=K with K >= 1");
      return;
    end
    parity_run = 1;
    start_run();
    for (int p = 0; p < 16; p++) set_profile(p, 0, 200);
    set_tick(65535);
    set_ctrl(2'b01);
    dma_latency = 50;
    watchdog_cycles = cycle + 200000;
    for (int s = 0; s < 4; s++) for (int w = 0; w < 4; w++) pool.push_back(fresh_index(40 + s));

    // fills read back with the check off
    foreach (pool[i]) void'(send(pool[i], i, 0, 0));
    wait_idle(20000, "parity fills");
    foreach (pool[i]) begin
      HandleModel model;
      model = get_handle(pool[i]);
      if (model.fills.size() != 1) fail($sformatf("parity run: handle %06h has %0d fills", pool[i], model.fills.size()));
      else if (model.fills[0].corrupt_bit >= 0) corrupted.push_back(pool[i]);
      else if (!model.fills[0].clean_seen) fail($sformatf("parity run: handle %06h read back neither clean nor with one bit flipped", pool[i]));
    end
    note($sformatf("parity run: %0d of %0d fills read back with record bit %0d flipped", corrupted.size(), pool.size(),
                   parity_flip_bit));
    if (corrupted.size() == 0) fail($sformatf("no fill read back with a flipped bit, so +parity_fault=%0d had no visible effect", fault));
    if (n_parity != 0) fail("parity_error set while CTRL.parity_check was clear");

    // Every word once with the check on, back to back. Each corrupted copy must be flagged, since
    // nothing can invalidate a handle before its own first error.
    set_ctrl(2'b11);
    errors = n_parity;
    foreach (pool[i]) void'(send(pool[i], 16 + i, 64, 0));
    wait_idle(20000, "parity check");
    foreach (corrupted[i])
      if (!parity_first_error.exists(int'(corrupted[i])))
        fail($sformatf("parity run: corrupted handle %06h was read with the check on and not flagged", corrupted[i]));
    if (n_parity - errors < corrupted.size())
      fail($sformatf("%0d parity errors reported for %0d corrupted words", n_parity - errors, corrupted.size()));

    // Every flagged handle is fetched again while its requests keep coming. No time is given for a
    // queued invalidate, so each is allowed the 64 lookup slots of a maintenance operation, two cycles
    // each, plus a slot for every fill that may rank above it. One invalidate waits at a time, so a
    // handle read every round waits for at most every other flagged handle's invalidate, each queued by
    // a read within a round of the one before, then for its own, then for its next request to miss.
    round_cycles = 40 + 2 * corrupted.size();
    service_cycles = 2 * (64 + outstanding_fetches);
    bound = corrupted.size() * (round_cycles + service_cycles) + round_cycles + 16;
    note($sformatf("parity run: every flagged handle must be fetched again within %0d cycles", bound));
    loop_start = cycle;
    while (parity_first_error.size() != 0) begin
      foreach (corrupted[i]) begin
        if (parity_first_error.exists(int'(corrupted[i]))) void'(send(corrupted[i], 32 + i, 64, 0));
      end
      wait_cycles(round_cycles - 2 * corrupted.size());
      if (cycle - loop_start > bound) begin
        foreach (parity_first_error[index])
          fail($sformatf("handle %06h, flagged at cycle %0d, was not fetched again within %0d cycles of repeated requests",
                         index, parity_first_error[index], bound));
        break;
      end
    end
    note($sformatf("parity run: flagged handles fetched again after %0d cycles", cycle - loop_start));
    wait_idle(20000, "parity refetch");
    repeated = 0;
    foreach (corrupted[i]) begin
      int fetched;
      fetched = 0;
      foreach (fetch_log[k]) if (fetch_log[k] == corrupted[i]) fetched++;
      if (fetched < 2) fail($sformatf("corrupted handle %06h was fetched %0d times", corrupted[i], fetched));
      if (parity_error_count[int'(corrupted[i])] > 1) repeated++;
    end
    note($sformatf("parity run: %0d parity errors over %0d corrupted handles, %0d of them flagged more than once",
                   n_parity, corrupted.size(), repeated));

    // refetched copies are clean and every handle stays resident
    errors = n_parity;
    fetches = n_fetch;
    foreach (pool[i]) void'(send(pool[i], 48 + i, 64, 0));
    foreach (pool[i]) void'(send(pool[i], 48 + i, 0, 0));
    wait_idle(20000, "parity after refetch");
    if (n_parity != errors) fail($sformatf("%0d parity errors after every corrupted handle was fetched again", n_parity - errors));
    if (n_fetch != fetches) fail($sformatf("%0d fetch requests for handles that were all resident", n_fetch - fetches));
    check_counters("parity run");
  endtask

  // TEST: REGISTERS
  task automatic check_both_registers(string when);
    apb_expect(CTRL_ADDRESS, {30'd0, ctrl_value}, {when, " CTRL"});
    apb_expect(TICK_ADDRESS, tick_value, {when, " TICK"});
    for (int p = 0; p < 16; p++) begin
      apb_expect(12'h100 + 12'(8 * p), rate_table[p], $sformatf("%s RATE[%0d]", when, p));
      apb_expect(12'h104 + 12'(8 * p), burst_table[p], $sformatf("%s BURST[%0d]", when, p));
    end
  endtask

  // Polls STATE from within a core reset until core_ready reads 1. The reload after the reset carries
  // CTRL, TICK and every profile over the crossing, far longer than one read of an APB register, so
  // some read must find reload_busy set.
  task automatic poll_reload(string when);
    logic [31:0] data;
    int reads;
    int busy_reads;
    reads = 0;
    busy_reads = 0;
    forever begin
      apb_read(STATE_ADDRESS, data);
      reads++;
      if (data[31:2] != '0) fail($sformatf("STATE reads %08h %s", data, when));
      if (waiting_ready && data[0] !== 1'b0) fail($sformatf("STATE reads %08h %s before req_ready rose", data, when));
      if (data[1] === 1'b1) busy_reads++;
      if (data[0] === 1'b1) break;
      if (reads > 500) begin
        fail($sformatf("STATE.core_ready not set within %0d reads %s", reads, when));
        break;
      end
    end
    if (trace_on) $display("trace %0d STATE polled %0d times %s, reload_busy in %0d", cycle, reads, when, busy_reads);
    if (busy_reads == 0)
      fail($sformatf("STATE polled %0d times %s until core_ready, never with reload_busy set", reads, when));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    bit abandoned;
    logic [11:0] unmapped[$];
    logic [11:0] counters[$];
    longint expected_counts[$];
    logic [23:0] pool[$];
    logic [23:0] x_index;
    logic [23:0] y_index;
    int entries;
    int parked;
    longint rises;

    // STATE during the sweep after both resets
    watchdog_cycles = 300000;
    rises = ready_rise_count;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (16) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b1;
    #(2.9);
    apb_presetn = 1'b1;
    apb_armed = 1;
    poll_reload("after both resets");
    wait_core_ready(rises, 20000);
    apb_read(OCCUPANCY_ADDRESS, data);
    outstanding_fetches = int'(data[15:8]);
    if (outstanding_fetches < 16 || outstanding_fetches > 48)
      fail($sformatf("OCCUPANCY gives %0d fetch entries, outside 16 to 48", outstanding_fetches));
    note($sformatf("run %s: %0d fetch entries", test_name, outstanding_fetches));
    wait_cycles(200);

    // reset values
    apb_expect(ID_ADDRESS, ID_VALUE, "ID");
    apb_expect(CTRL_ADDRESS, 32'h3, "CTRL");
    apb_expect(TICK_ADDRESS, 32'd799, "TICK");
    apb_expect(STATE_ADDRESS, 32'h1, "STATE");
    apb_expect(MAINT_ADDRESS, 32'h0, "MAINT");
    apb_expect(MAINT_INDEX_ADDRESS, 32'h0, "MAINT_INDEX");
    apb_expect(OCCUPANCY_ADDRESS, {16'd0, 8'(outstanding_fetches), 8'd0}, "OCCUPANCY");
    counters = '{CNT_HIT_ADDRESS, CNT_MISS_ADDRESS, CNT_MERGE_ADDRESS, CNT_FILL_ADDRESS, CNT_FILL_DROP_ADDRESS,
                 CNT_FILL_ERROR_ADDRESS, CNT_PARITY_ADDRESS, CNT_EXCEED_ADDRESS, CNT_DESC_ADDRESS};
    foreach (counters[i]) apb_expect(counters[i], 32'h0, $sformatf("counter at %03h", counters[i]));
    for (int p = 0; p < 16; p++) begin
      rate_table[p] = 0;
      burst_table[p] = 0;
    end
    check_both_registers("reset");

    // read and write, unused bits read zero
    set_ctrl(2'b00);
    apb_expect(CTRL_ADDRESS, 32'h0, "CTRL");
    set_ctrl(2'b10);
    apb_expect(CTRL_ADDRESS, 32'h2, "CTRL");
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFD);
    ctrl_value = 2'b01;
    apb_expect(CTRL_ADDRESS, 32'h1, "CTRL with unused bits written");
    set_ctrl(2'b11);
    tick_change_begin(16'hFFFF);
    apb_write(TICK_ADDRESS, 32'hFFFF_FFFF);
    tick_change_end(16'hFFFF);
    apb_expect(TICK_ADDRESS, 32'h0000_FFFF, "TICK with unused bits written");
    set_tick(32'h1234);
    apb_expect(TICK_ADDRESS, 32'h1234, "TICK");
    apb_write(MAINT_INDEX_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(MAINT_INDEX_ADDRESS, 32'h00FF_FFFF, "MAINT_INDEX with unused bits written");
    apb_write(MAINT_INDEX_ADDRESS, 32'h005A_A55A);
    apb_expect(MAINT_INDEX_ADDRESS, 32'h005A_A55A, "MAINT_INDEX");
    for (int p = 0; p < 16; p++) begin
      apb_write(12'h100 + 12'(8 * p), 32'hFFFF_0000 | (32'h1357 + 32'(p * 97)));
      apb_write(12'h104 + 12'(8 * p), 32'hA5A5_0000 | (32'hBEE0 + 32'(p)));
      rate_table[p] = 32'h1357 + p * 97;
      burst_table[p] = 32'hBEE0 + p;
    end
    check_both_registers("written");

    // bits 1:0 of the address are ignored
    apb_expect(CTRL_ADDRESS | 12'h3, 32'h3, "CTRL at byte offset 3");
    tick_change_begin(32'h0321);
    apb_write(TICK_ADDRESS | 12'h2, 32'h0321);
    tick_change_end(32'h0321);
    apb_expect(TICK_ADDRESS, 32'h0321, "TICK written at byte offset 2");

    // unmapped addresses
    unmapped = '{12'h01C, 12'h044, 12'h048, 12'h07C, 12'h080, 12'h0FC, 12'h180, 12'h184, 12'h1FC,
                 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'd0, data, slverr, abandoned);
      if (abandoned || !slverr) fail($sformatf("read of unmapped %03h ended without pslverr", unmapped[i]));
      if (data !== 32'd0) fail($sformatf("read of unmapped %03h returned %08h", unmapped[i], data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, slverr, abandoned);
      if (abandoned || !slverr) fail($sformatf("write to unmapped %03h ended without pslverr", unmapped[i]));
    end
    check_both_registers("after unmapped writes");
    apb_expect(MAINT_INDEX_ADDRESS, 32'h005A_A55A, "MAINT_INDEX after unmapped writes");

    // read-only registers keep their values
    apb_access(1'b1, ID_ADDRESS, 32'h0, data, slverr, abandoned);
    apb_access(1'b1, STATE_ADDRESS, 32'h0, data, slverr, abandoned);
    apb_access(1'b1, OCCUPANCY_ADDRESS, 32'hFFFF_FFFF, data, slverr, abandoned);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    apb_expect(STATE_ADDRESS, 32'h1, "STATE after a write");
    apb_expect(OCCUPANCY_ADDRESS, {16'd0, 8'(outstanding_fetches), 8'd0}, "OCCUPANCY after a write");

    // counters from a known sequence
    set_tick(65535);
    for (int p = 0; p < 16; p++) set_profile(p, 0, 5);
    dma_latency = 60;
    x_index = fresh_index(17);
    y_index = fresh_index(18);
    hold_index[int'(x_index)] = 1;
    void'(send(x_index, 1, 0, 0));
    void'(send(x_index, 2, 0, 0));
    wait_accepted(accept_count + 2, 2000, "merge sequence");
    wait_cycles(100);
    read_occupancy(entries, parked);
    if (entries != 1 || parked != 2)
      fail($sformatf("OCCUPANCY with one held fetch and two waiting requests reads %0d entries and %0d parked", entries, parked));
    release_index(x_index);
    wait_idle(5000, "merge sequence");
    error_index[int'(y_index)] = 1;
    void'(send(y_index, 3, 0, 0));
    wait_idle(5000, "error fill");
    dma_bogus_now = 1;
    wait_cycles(20);
    void'(send(x_index, 4, 448, 0));
    wait_idle(5000, "exceeding request");
    read_occupancy(entries, parked);
    if (entries != 0 || parked != 0) fail($sformatf("OCCUPANCY when idle reads %0d entries and %0d parked", entries, parked));
    apb_expect(CNT_MERGE_ADDRESS, 32'd1, "CNT_MERGE");
    expected_counts = '{3, 2, 1, 2, 1, 1, 0, 2, 4};
    foreach (counters[i])
      apb_expect(counters[i], 32'(expected_counts[i]), $sformatf("counter at %03h after the known sequence", counters[i]));
    check_counters("known sequence");

    // each counter clears on a write of any value and no other does
    foreach (counters[i]) begin
      apb_write(counters[i], 32'hA5A5_0000 | 32'(i));
      expected_counts[i] = 0;
      foreach (counters[k])
        apb_expect(counters[k], 32'(expected_counts[k]), $sformatf("counter at %03h after clearing %03h", counters[k], counters[i]));
    end
    clear_counts();

    // maintenance
    apb_write(MAINT_INDEX_ADDRESS, {8'd0, x_index});
    windows.push_back('{1'b0, x_index, cycle, NEVER});
    replay_wr_id.delete(int'(x_index));
    replay_fill.delete(int'(x_index));
    apb_write(MAINT_ADDRESS, 32'h1);
    windows[windows.size() - 1].done = cycle;
    get_handle(x_index).mark_invalid(windows[windows.size() - 1].start, cycle);
    apb_expect(MAINT_ADDRESS, 32'h0, "MAINT after an invalidate");
    void'(send(x_index, 5, 0, 0));
    wait_idle(5000, "request after invalidate");
    if (n_fetch != 1) fail($sformatf("request after invalidating its handle sent %0d fetch requests", n_fetch));

    // APB reset alone in the middle of a write, with traffic running
    for (int i = 0; i < 24; i++) begin
      logic [23:0] index;
      do index = fresh_index(60 + i); while (profile_of(index) == 4'd5);
      pool.push_back(index);
    end
    for (int p = 0; p < 16; p++) set_profile(p, p, 100 + 10 * p);
    warm(pool);
    hit_stream(pool, 1500, 0, 64);
    wait_cycles(300);
    fork
      begin
        logic [31:0] ignored;
        bit error_flag;
        bit dropped;
        apb_access(1'b1, 12'h104 + 12'(8 * 5), 32'd777, ignored, error_flag, dropped);
        if (!dropped) note("the write in flight completed before the APB reset");
      end
    join_none
    repeat (3) @(posedge apb_pclk);
    apb_reset(5);
    apb_read(12'h104 + 12'(8 * 5), data);
    if (data != 32'd150 && data != 32'd777) fail($sformatf("BURST[5] reads %0d after the APB reset, neither 150 nor 777", data));
    burst_table[5] = data;
    note($sformatf("BURST[5] is %0d after the write abandoned by the APB reset", data));
    check_both_registers("after APB reset");
    apb_expect(MAINT_INDEX_ADDRESS, 32'h0, "MAINT_INDEX after APB reset");
    apb_expect(STATE_ADDRESS, 32'h1, "STATE after APB reset");
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after APB reset");
    wait_idle(20000, "traffic across the APB reset");
    begin
      logic [23:0] index;
      index = fresh_index_profile(70, 5);
      void'(send(index, 9, 640, 0));
      void'(send(index, 9, 640, 0));
      wait_idle(5000, "profile 5 after the APB reset");
    end

    // APB reset alone in the middle of a core register read
    hit_stream(pool, 600, 0, 64);
    wait_cycles(100);
    fork
      begin
        logic [31:0] ignored;
        bit error_flag;
        bit dropped;
        apb_access(1'b0, CNT_DESC_ADDRESS, 32'd0, ignored, error_flag, dropped);
      end
    join_none
    repeat (2) @(posedge apb_pclk);
    apb_reset(4);
    apb_read(CNT_DESC_ADDRESS, data);
    wait_idle(20000, "traffic across the second APB reset");
    check_both_registers("after the second APB reset");

    // accesses of every kind issued as soon as an APB reset ends, while the registers reload
    apb_reset(3);
    set_profile(7, rate_table[7] + 3, burst_table[7] + 5);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after the reload");
    apb_write(MAINT_INDEX_ADDRESS, 32'h0012_3456);
    apb_expect(MAINT_INDEX_ADDRESS, 32'h0012_3456, "MAINT_INDEX written after the reload");
    apb_reset(3);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID read first after an APB reset");
    apb_reset(3);
    apb_write(MAINT_INDEX_ADDRESS, 32'h0065_4321);
    apb_expect(MAINT_INDEX_ADDRESS, 32'h0065_4321, "MAINT_INDEX written first after an APB reset");
    apb_reset(3);
    apb_expect(CNT_DESC_ADDRESS, 32'(n_desc), "CNT_DESC read first after an APB reset");
    check_both_registers("after accesses behind the reload");
    hit_stream(pool, 300, 0, 64);
    wait_idle(20000, "traffic after accesses behind the reload");
    check_counters("APB run");
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_core_reset();
    logic [23:0] pool[$];
    logic [23:0] early[$];
    logic [23:0] late[$];
    logic [29:0] before_reset[$];
    logic [31:0] data;
    bit slverr;
    bit abandoned;
    int collisions;
    int first_fetch;
    longint rises;
    longint fill_rises;

    start_run();
    random_profiles();
    set_tick(99);
    dma_latency = 150;
    dma_spread = 100;
    dma_random_order = 1;
    watchdog_cycles = cycle + 600000;
    for (int s = 0; s < 24; s++) for (int w = 0; w < 5; w++) pool.push_back(fresh_index(100 + s));

    // Reset swept over two request periods in mid-traffic. Every other step holds descriptors and
    // fetch requests at the ports across the reset, so the edge on which they drop is seen.
    for (int step = 0; step < 8; step++) begin
      longint accepted;
      for (int k = 0; k < 300; k++) void'(send(pool[random_below(pool.size())], random_below(64), random_length(), 0));
      wait_accepted(accept_count + 100 + 10 * step, 20000, "traffic before reset");
      sink_block = step % 2;
      accepted = accept_count;
      while (accept_count == accepted) next_drive_point();
      core_reset(period_ns * (0.01 + 0.5 * step), 6 + step % 3, 1);
      sink_block = 0;
      if (!ready_rise_request) fail("no request was offered in the first cycle after the core reset");
      wait_idle(40000, $sformatf("traffic after core reset %0d", step));
      check_counters($sformatf("after core reset %0d", step));
    end

    // fills from before the reset, against new fetches of the same handles and entries
    dma_hold_new = 1;
    for (int i = 0; i < outstanding_fetches + 8; i++) begin
      logic [23:0] index;
      index = fresh_index(i);
      early.push_back(index);
      void'(send(index, i % 64, 64, 0));
    end
    first_fetch = fetch_log.size();
    wait_fetches(first_fetch + outstanding_fetches, 20000, "fetches before the reset");
    wait_cycles(50);
    for (int i = first_fetch; i < fetch_entry_log.size(); i++) before_reset.push_back(fetch_entry_log[i]);
    fill_rises = fill_rise_count;
    core_reset(period_ns * 0.33, 10, 0);
    dma_hold_new = 0;
    foreach (dma_list[i]) begin
      if (dma_list[i].epoch != epoch) begin
        dma_list[i].hold = 0;
        break;
      end
    end
    for (int i = 0; i < 20; i++) bump_version(early[i]);
    for (int i = 0; i < 16; i++) late.push_back(fresh_index(200 + i));
    foreach (early[i]) void'(send(early[i], (i + 7) % 64, 64, 0));
    foreach (late[i]) void'(send(late[i], i, 64, 0));
    while (fill_rise_count == fill_rises) @(posedge clk);
    if (!ready_rise_fill) fail("no fill was offered in the first cycle after the core reset");
    foreach (dma_list[i]) begin
      if (dma_list[i].epoch != epoch) begin
        dma_list[i].hold = 0;
        dma_list[i].due = cycle;
      end
    end
    first_fetch = fetch_log.size();
    wait_idle(60000, "requests after the reset with old fills returning");
    collisions = 0;
    for (int i = first_fetch; i < fetch_entry_log.size(); i++) begin
      foreach (before_reset[k]) if (before_reset[k] == fetch_entry_log[i]) collisions++;
    end
    note($sformatf("%0d fetches after the reset repeat the handle and entry of a fetch from before it", collisions));
    if (collisions == 0) fail("no fetch after the reset reused a handle and entry from before it, so the generation check went untested");
    if (n_fill_drop < before_reset.size())
      fail($sformatf("%0d fills dropped after the reset, at least %0d were from before it", n_fill_drop, before_reset.size()));
    check_counters("after old fills");

    // the profiles survive the core reset and rule the rate decisions
    check_both_registers("after core reset");
    for (int k = 0; k < 600; k++) void'(send(pool[random_below(pool.size())], random_below(64), random_length(), random_gap()));
    wait_idle(60000, "traffic with profiles after reset");

    // registers during a core reset
    rises = ready_rise_count;
    fork
      core_reset(period_ns * 0.6, 800, 1);
    join_none
    wait_cycles(20);
    apb_access(1'b0, CNT_DESC_ADDRESS, 32'd0, data, slverr, abandoned);
    if (!slverr) fail("read of CNT_DESC during a core reset ended without pslverr");
    apb_access(1'b1, MAINT_ADDRESS, 32'h2, data, slverr, abandoned);
    if (!slverr) fail("write to MAINT during a core reset ended without pslverr");
    apb_access(1'b0, OCCUPANCY_ADDRESS, 32'd0, data, slverr, abandoned);
    if (!slverr) fail("read of OCCUPANCY during a core reset ended without pslverr");
    apb_expect(ID_ADDRESS, ID_VALUE, "ID during a core reset");
    apb_read(STATE_ADDRESS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATE reads %08h during a core reset", data));
    apb_expect(MAINT_INDEX_ADDRESS, 32'h0, "MAINT_INDEX during a core reset");
    begin
      int unsigned value;
      value = rate_table[3] + 5;
      apb_access(1'b1, 12'h100 + 12'(8 * 3), value, data, slverr, abandoned);
      rate_table[3] = value;
      if (slverr || abandoned) fail($sformatf("write of RATE[3] during a core reset ended with pslverr %0d", slverr));
    end
    if (rst_n !== 1'b0) fail("the accesses during the core reset outlasted it");
    poll_reload("across a core reset alone");
    wait_core_ready(rises, 20000);
    wait_cycles(300);
    apb_expect(STATE_ADDRESS, 32'h1, "STATE after the core reset");
    check_both_registers("after a core reset with accesses");
    for (int k = 0; k < 400; k++) void'(send(pool[random_below(pool.size())], random_below(64), random_length(), random_gap()));
    wait_idle(60000, "traffic after a core reset with accesses");

    // a core register read cut by a core reset ends
    for (int k = 0; k < 200; k++) void'(send(pool[random_below(pool.size())], random_below(64), random_length(), 0));
    wait_cycles(100);
    rises = ready_rise_count;
    fork
      core_reset(period_ns * 0.4 + 12.0, 30, 1);
    join_none
    apb_access(1'b0, CNT_DESC_ADDRESS, 32'd0, data, slverr, abandoned);
    if (abandoned) fail("core register read cut by a core reset did not end");
    wait_core_ready(rises, 20000);
    wait_idle(60000, "traffic after the last core reset");

    // profile writes cut by a core reset end without error, and the reload carries them
    for (int i = 0; i < 3; i++) begin
      int unsigned value;
      value = burst_table[4 + i] + 7;
      rises = ready_rise_count;
      fork
        core_reset(period_ns * 0.4 + 8.0 + 20.0 * i, 20, 1);
      join_none
      apb_access(1'b1, 12'h104 + 12'(8 * (4 + i)), value, data, slverr, abandoned);
      burst_table[4 + i] = value;
      if (slverr || abandoned)
        fail($sformatf("write of BURST[%0d] cut by a core reset ended with pslverr %0d, abandoned %0d", 4 + i, slverr, abandoned));
      wait_core_ready(rises, 20000);
    end
    wait_cycles(300);
    check_both_registers("after profile writes cut by core resets");
    for (int k = 0; k < 400; k++) void'(send(pool[random_below(pool.size())], random_below(64), random_length(), random_gap()));
    wait_idle(60000, "traffic after profile writes cut by core resets");
    check_counters("core reset run");
  endtask

  // TEST: DIRECTED CASES
  task automatic expect_replayed(logic [15:0] wr_id, bit value, string what);
    if (!descriptor_seen.exists(int'(wr_id))) fail($sformatf("%s: no descriptor for wr_id %04h", what, wr_id));
    else if (descriptor_replayed[int'(wr_id)] != value)
      fail($sformatf("%s: descriptor wr_id %04h has replayed %0d", what, wr_id, descriptor_replayed[int'(wr_id)]));
  endtask

  task automatic test_directed();
    logic [23:0] pool[$];
    logic [23:0] a_index;
    logic [23:0] b_index;
    logic [23:0] c_index;
    logic [23:0] d_index;
    logic [23:0] y_index;
    logic [23:0] z_index;
    logic [23:0] set_handles[$];
    logic [15:0] ids[$];
    longint window_start;
    longint window_count;
    real duration;

    start_run();
    set_tick(65535);
    set_profile(1, 0, 3);
    set_profile(2, 0, 10);
    set_profile(3, 0, 40);
    for (int p = 4; p < 16; p++) set_profile(p, 0, 100 + p);
    set_profile(0, 0, 100);
    dma_latency = 60;
    watchdog_cycles = cycle + 300000;
    for (int i = 0; i < 40; i++) pool.push_back(fresh_index(100 + i));
    warm(pool);

    // R7: hits on both pipeline phases
    wait_cycles(100);
    begin
      longint samples;
      samples = latency_samples;
      for (int gap = 0; gap < 6; gap++) begin
        void'(send(pool[gap], 1, 100, 20));
        void'(send(pool[gap + 10], 2, 100, gap));
        void'(send(pool[gap + 20], 3, 100, 0));
      end
      wait_idle(5000, "R7");
      if (latency_samples - samples != 18)
        fail($sformatf("R7: %0d of 18 hits timed without contention", latency_samples - samples));
    end

    // two ways of one set looked up two cycles apart, each charge kept
    a_index = fresh_index_profile(20, 3);
    b_index = fresh_index_profile(20, 3);
    c_index = fresh_index_profile(20, 3);
    d_index = fresh_index_profile(20, 3);
    void'(send(a_index, 1, 0, 0));
    void'(send(b_index, 2, 0, 0));
    void'(send(c_index, 3, 0, 0));
    void'(send(d_index, 4, 0, 0));
    wait_idle(5000, "case 1 warm-up");
    void'(send(a_index, 5, 200, 10));
    void'(send(b_index, 6, 64, 0));
    void'(send(a_index, 7, 128, 0));
    for (int k = 0; k < 24; k++) begin
      logic [23:0] pick[4];
      pick = '{a_index, b_index, c_index, d_index};
      void'(send(pick[k % 4], 8 + k % 5, random_below(640), 0));
    end
    wait_idle(5000, "case 1");

    // R6: one entry twice, two cycles apart, with tokens near zero
    y_index = fresh_index_profile(21, 1);
    void'(send(y_index, 1, 0, 0));
    wait_idle(5000, "R6 warm-up");
    void'(send(y_index, 2, 128, 10));
    void'(send(y_index, 2, 128, 0));
    void'(send(y_index, 3, 64, 0));
    void'(send(y_index, 4, 1, 0));
    void'(send(y_index, 5, 0, 0));
    void'(send(y_index, 5, 65, 0));
    wait_idle(5000, "R6");

    // R8: hits parked behind a miss are charged once
    y_index = fresh_index_profile(22, 2);
    z_index = fresh_index(23);
    void'(send(y_index, 1, 0, 0));
    wait_idle(5000, "R8 warm-up");
    hold_index[int'(z_index)] = 1;
    ids.delete();
    ids.push_back(send(z_index, 9, 0, 0));
    for (int k = 0; k < 4; k++) ids.push_back(send(y_index, 9, 128, 0));
    wait_accepted(accept_count + 5, 2000, "R8");
    wait_cycles(200);
    release_index(z_index);
    wait_idle(5000, "R8");
    for (int k = 1; k < 5; k++) expect_replayed(ids[k], 1'b1, "R8 parked hit");

    // R1: six requests of one queue with a 1,200-cycle fill latency
    dma_latency = 1200;
    y_index = fresh_index(30);
    z_index = fresh_index(31);
    void'(send(y_index, 1, 0, 0));
    wait_idle(5000, "R1 warm-up");
    ids.delete();
    ids.push_back(send(z_index, 12, 64, 0));
    ids.push_back(send(y_index, 12, 64, 0));
    for (int k = 0; k < 4; k++) ids.push_back(send(fresh_index(30), 12, 64, 0));
    wait_idle(40000, "R1");
    foreach (ids[k]) if (!descriptor_seen.exists(int'(ids[k]))) fail($sformatf("R1: request %0d got no descriptor", k));
    repeat (10) next_drive_point();
    if (req_ready !== 1'b1) fail("R1: req_ready did not come back high");

    // R1 with five queues on one set, and R2: other queues go on meanwhile
    set_handles.delete();
    for (int k = 0; k < 5; k++) set_handles.push_back(fresh_index(32));
    for (int k = 0; k < 5; k++) void'(send(set_handles[k], 20 + k, 64, 0));
    void'(send(set_handles[4], 25, 64, 0));
    void'(send(set_handles[4], 26, 64, 0));
    void'(send(set_handles[4], 24, 64, 0));
    wait_accepted(accept_count + 8, 2000, "R2 set");
    window_start = cycle + 100;
    hit_stream(pool, 800, 30, 34);
    while (cycle < window_start) @(posedge clk);
    window_count = accept_count;
    wait_cycles(1000);
    window_count = accept_count - window_count;
    note($sformatf("R2: %0d requests accepted in 1000 cycles while one set waits on four fetches", window_count));
    if (window_count < 400) fail($sformatf("R2: only %0d requests accepted in 1000 cycles behind a full set", window_count));
    wait_idle(40000, "R1 and R2 on one set");
    dma_latency = 60;

    // R4: invalidate against a fetch in flight
    y_index = fresh_index(33);
    hold_index[int'(y_index)] = 1;
    ids.delete();
    ids.push_back(send(y_index, 40, 64, 0));
    wait_fetches(fetch_log.size() + 1, 2000, "R4 fetch");
    wait_cycles(20);
    bump_version(y_index);
    begin
      longint drops;
      drops = n_fill_drop;
      invalidate(y_index);
      release_index(y_index);
      wait_idle(10000, "R4");
      if (n_fill_drop != drops + 1) fail($sformatf("R4: %0d fills dropped after the invalidate, expected 1", n_fill_drop - drops));
    end
    void'(send(y_index, 41, 64, 0));
    wait_idle(5000, "R4 after");

    // A miss on a full set replaces the way used longest ago. The fills age the ways A, B, C, D from
    // oldest to youngest, and a hit on B makes it the youngest, so E must replace A.
    set_handles.delete();
    for (int k = 0; k < 5; k++) set_handles.push_back(fresh_index(34));
    for (int k = 0; k < 4; k++) begin
      void'(send(set_handles[k], 42, 64, 0));
      wait_idle(5000, "age fills");
    end
    void'(send(set_handles[1], 43, 64, 0));
    wait_idle(5000, "age hit");
    void'(send(set_handles[4], 44, 64, 0));
    wait_idle(5000, "age miss");
    begin
      int first;
      first = fetch_log.size();
      for (int k = 1; k < 5; k++) void'(send(set_handles[k], 45, 64, 0));
      wait_idle(5000, "age check");
      for (int i = first; i < fetch_log.size(); i++)
        fail($sformatf("handle %06h was replaced although another way of its set was used longer ago", fetch_log[i]));
      void'(send(set_handles[0], 45, 64, 0));
      wait_idle(5000, "age refetch");
      if (fetch_log.size() != first + 1 || fetch_log[fetch_log.size() - 1] != set_handles[0])
        fail($sformatf("handle %06h, the way used longest ago, was not the one replaced", set_handles[0]));
    end

    // invalidates finish in bounded time at the full request rate
    void'(send(pool[0], 0, 0, 0));
    wait_idle(2000, "case 3 warm-up");
    hit_stream(pool, 1500, 0, 64);
    wait_cycles(400);
    bump_version(pool[3]);
    invalidate(pool[3]);
    duration = apb_last_ns;
    note($sformatf("invalidate of one handle under full load took %0.1f ns", duration));
    if (duration > 1000.0) fail($sformatf("invalidate under full load took %0.1f ns, more than 1 us", duration));
    for (int k = 0; k < 20; k++) void'(send(pool[3], k, 64, 0));
    hit_stream(pool, 600, 0, 64);
    wait_cycles(200);
    for (int i = 0; i < 6; i++) bump_version(pool[i]);
    invalidate_all();
    duration = apb_last_ns;
    note($sformatf("invalidate of every handle under full load took %0.1f ns", duration));
    if (duration > 2000.0) fail($sformatf("invalidate-all under full load took %0.1f ns, more than 2 us", duration));
    hit_stream(pool, 400, 0, 64);
    wait_idle(60000, "case 3");
    profile_sweep();
    check_counters("directed run");
  endtask

  // Every profile at once. Each RATE has two bits set and each bit is set in exactly two profiles, so a
  // rate or burst taken from another profile changes the level. Long messages drain the buckets, which
  // then refill below their burst once a tick and show RATE times the elapsed ticks in tokens.
  task automatic profile_sweep();
    logic [23:0] sweep[16];
    logic [15:0] ids[16][$];
    int refills[16];

    for (int p = 0; p < 16; p++) begin
      int unsigned rate;
      rate = (1 << p) | (1 << ((p + 12) % 16));
      set_profile(p, rate, rate + 2100 + ((p * 40503) & 16383));
      sweep[p] = fresh_index_profile(150 + p, p);
    end
    set_tick(1535);
    for (int p = 0; p < 16; p++) void'(send(sweep[p], p, 0, 0));
    wait_idle(5000, "profile sweep fills");

    // A tick of 1,536 cycles gives each handle 48 requests of cost 961 to 1024, more than any RATE earns.
    for (int round = 0; round < 200; round++) begin
      for (int p = 0; p < 16; p++) begin
        ids[p].push_back(send(sweep[p], p, 61441 + random_below(4095), 0));
        if (p == round % 16) ids[p].push_back(send(sweep[p], p, 61441 + random_below(4095), 0));
      end
    end
    wait_idle(20000, "profile sweep");

    // each profile refilled below its burst at a few tick edges
    for (int p = 0; p < 16; p++) begin
      refills[p] = 0;
      for (int k = 1; k < ids[p].size(); k++) begin
        longint elapsed;
        longint level;
        if (!descriptor_stamp.exists(int'(ids[p][k])) || !descriptor_stamp.exists(int'(ids[p][k - 1]))) continue;
        elapsed = longint'(descriptor_stamp[int'(ids[p][k])]) - longint'(descriptor_stamp[int'(ids[p][k - 1])]);
        level = longint'(descriptor_rate[int'(ids[p][k - 1])][15:0]) + elapsed * longint'(rate_table[p]);
        if (elapsed > 0 && level < longint'(burst_table[p])) refills[p]++;
      end
      if (refills[p] < 2)
        fail($sformatf("profile sweep: profile %0d refilled below its burst %0d times, so its RATE went unchecked", p, refills[p]));
    end
    note($sformatf("profile sweep: %0d to %0d refills below the burst per profile", refills.min()[0], refills.max()[0]));
  endtask

  // TEST: STAMP WRAP WITH SCRUB
  // One handle in each way of a set, so that a scrub which skips any way leaves a bucket stale.
  task automatic test_wrap();
    logic [23:0] set_handles[$];
    logic [15:0] drain_ids[4];
    logic [15:0] check_ids[4];
    longint idle;
    start_run();
    for (int p = 0; p < 16; p++) set_profile(p, 1, 60000);
    set_tick(0);
    set_ctrl(2'b11);
    dma_latency = 40;
    for (int w = 0; w < 4; w++) set_handles.push_back(fresh_index(9));
    idle = STAMP_WRAP + 5000;
    watchdog_cycles = cycle + idle + 100000;
    foreach (set_handles[w]) void'(send(set_handles[w], 1 + w, 0, 0));
    wait_idle(5000, "wrap fill");
    if (n_fetch != 4) fail($sformatf("wrap run: %0d fetch requests for the four handles of one set", n_fetch));
    for (int k = 0; k < 70; k++) foreach (set_handles[w]) drain_ids[w] = send(set_handles[w], 1 + w, 64000, 0);
    wait_idle(5000, "wrap drain");
    foreach (set_handles[w])
      if (!descriptor_rate.exists(int'(drain_ids[w])) || descriptor_rate[int'(drain_ids[w])][15:0] >= 16'd1000)
        fail($sformatf("wrap run: handle %06h was not drained before the idle time", set_handles[w]));
    note("idling past a wrap of the stamp");
    wait_cycles(int'(idle));
    foreach (set_handles[w]) check_ids[w] = send(set_handles[w], 5 + w, 64, 0);
    wait_idle(5000, "wrap check");
    foreach (set_handles[w])
      if (!descriptor_rate.exists(int'(check_ids[w])) || descriptor_rate[int'(check_ids[w])] !== {1'b1, 16'd59999})
        fail($sformatf("R9: after idling past a wrap of the stamp the bucket of handle %06h was not full", set_handles[w]));
    check_counters("wrap run");
  endtask

  // TEST: SCRUB PACE
  // Under full load no slot is idle, so each scrub visit takes a slot ahead of a request and shows as a
  // step of four ticks instead of two between descriptor stamps (TICK 0). After an idle stretch no visit
  // is owed, so the first interval end of a burst leaves one due and each later end makes one overdue.
  localparam int SCRUB_INTERVAL = 512;
  localparam int SCRUB_REACTION = 8;

  task automatic test_scrub();
    logic [23:0] pool[$];
    longint ends[$];
    longint visits[$];
    int first;
    int last;
    start_run();
    for (int p = 0; p < 16; p++) set_profile(p, 1, 4000);
    set_tick(0);
    set_ctrl(2'b11);
    dma_latency = 40;
    watchdog_cycles = cycle + 40000;
    for (int s = 0; s < 64; s++) pool.push_back(fresh_index(4 * s));
    warm(pool);

    // Idle for two intervals, so every visit due so far has found an idle slot. A lone hit's stamp then
    // places the burst about 64 ticks after an interval end, in time to reach the full rate before the next.
    descriptor_cycles.delete();
    descriptor_ticks.delete();
    descriptor_latencies.delete();
    keep_descriptor_cycles = 1;
    void'(send(pool[0], 0, 0, 0));
    wait_idle(2000, "scrub probe");
    wait_cycles(2 * SCRUB_INTERVAL);
    if (descriptor_ticks.size() != 1) begin
      fail("scrub run: no descriptor for the probe");
      return;
    end
    while ((descriptor_ticks[0] + cycle - descriptor_cycles[0]) % SCRUB_INTERVAL != 64) @(posedge clk);
    descriptor_cycles.delete();
    descriptor_ticks.delete();
    descriptor_latencies.delete();
    latency_by_run = 1;
    hit_stream(pool, 1300, 0, 64);
    wait_idle(10000, "scrub burst");
    keep_descriptor_cycles = 0;
    latency_by_run = 0;

    // slots taken from the steady stream
    if (descriptor_ticks.size() != 1300) begin
      fail($sformatf("scrub run: %0d descriptors for 1300 hits", descriptor_ticks.size()));
      return;
    end
    first = 8;
    last = descriptor_ticks.size() - 9;
    for (int i = first + 1; i <= last; i++) begin
      longint step;
      step = descriptor_ticks[i] - descriptor_ticks[i - 1];
      if (step == 4) visits.push_back(descriptor_ticks[i - 1] + 2);
      else if (step != 2) fail($sformatf("scrub run: stamps step from %0d to %0d, so the burst was not at the full rate",
                                         descriptor_ticks[i - 1], descriptor_ticks[i]));
      if (descriptor_latencies[i] > ((step == 4) ? 9 : 7))
        fail($sformatf("scrub run: hit with stamp %0d left %0d clk edges after its request", descriptor_ticks[i],
                       descriptor_latencies[i]));
    end
    for (longint e = (descriptor_ticks[first] / SCRUB_INTERVAL + 1) * SCRUB_INTERVAL; e <= descriptor_ticks[last]; e += SCRUB_INTERVAL)
      ends.push_back(e);
    begin
      string taken_list;
      taken_list = "";
      foreach (visits[i]) taken_list = {taken_list, $sformatf(" %0d", visits[i])};
      note($sformatf("scrub run: steady stamps %0d to %0d with interval ends from %0d, scrub slots at ticks%s",
                     descriptor_ticks[first], descriptor_ticks[last], ends[0], taken_list));
    end
    if (ends.size() < 3 || ends[0] - descriptor_ticks[first] < 32 || descriptor_ticks[last] - ends[ends.size() - 1] < 32) begin
      fail($sformatf("scrub run: the steady burst from stamp %0d to %0d does not hold three interval ends well inside it",
                     descriptor_ticks[first], descriptor_ticks[last]));
      return;
    end

    // none at the first end, then exactly one just after every later end
    foreach (visits[i]) begin
      if (visits[i] < ends[0] + SCRUB_INTERVAL)
        fail($sformatf("scrub run: a visit took the slot at tick %0d ahead of requests, with none overdue since the interval end at %0d",
                       visits[i], ends[0]));
    end
    for (int k = 1; k < ends.size(); k++) begin
      int taken;
      taken = 0;
      foreach (visits[i]) begin
        if (visits[i] >= ends[k] && visits[i] < ends[k] + SCRUB_INTERVAL) begin
          taken++;
          if (visits[i] > ends[k] + SCRUB_REACTION)
            fail($sformatf("scrub run: the visit overdue at tick %0d took a slot only at tick %0d", ends[k], visits[i]));
        end
      end
      if (taken != 1)
        fail($sformatf("scrub run: %0d slots taken by the scrub in the interval from tick %0d, expected 1", taken, ends[k]));
    end
    check_counters("scrub run");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_on = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());
    for (int p = 0; p < 16; p++) begin
      rate_table[p] = 0;
      burst_table[p] = 0;
    end
    if (!(test_name inside {"workload", "ordering", "miss", "backpressure", "errors", "parity", "apb", "core_reset",
                            "directed", "wrap", "scrub"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run has its own process, which keeps the generated code of each small.
  initial begin
    #0.001;
    if (test_name == "workload") begin
      test_case("workload", 40, 1);
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "ordering") begin
      test_case("ordering", 100, 0);
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "miss") begin
      test_miss();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "parity") begin
      test_parity();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "directed") begin
      test_directed();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "scrub") begin
      test_scrub();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "wrap") begin
      test_wrap();
      finish_run();
    end
  end

endmodule
