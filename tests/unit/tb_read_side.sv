`timescale 1ns / 1ps

module tb_read_side;

  parameter int LANES = 32;

  localparam int PASSES = (128 + LANES - 1) / LANES;
  localparam int FILL_INTERVALS = 16;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                          rst_n;
  logic [1:0]                    wr_request;
  logic [1:0]                    wr_grant;
  logic [1:0][8:0]               wr_addr;
  logic [1:0][31:0]              wr_even;
  logic [1:0][31:0]              wr_odd;
  logic                          desc_valid;
  logic                          desc_ready;
  logic [1:0]                    desc_chan;
  logic [1:0]                    desc_slot;
  logic                          desc_skip;
  dsb_pkg::interval_info_t       desc_info;
  logic                          slot_release;
  logic [1:0]                    release_chan;
  logic [1:0]                    release_slot;
  logic                          hold_valid;
  logic                          hold_release;
  logic [1:0]                    hold_chan;
  logic [6:0]                    hold_code_base;
  logic [5:0]                    hold_code_count;
  logic                          hold_skip;
  logic                          hold_interval_end;
  dsb_pkg::interval_info_t       hold_info;
  logic [LANES-1:0][22:0]        hold_i;
  logic [LANES-1:0][22:0]        hold_q;

  dsb_read_side #(.LANES(LANES)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .wr_request        (wr_request),
    .wr_grant          (wr_grant),
    .wr_addr           (wr_addr),
    .wr_even           (wr_even),
    .wr_odd            (wr_odd),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_chan         (desc_chan),
    .desc_slot         (desc_slot),
    .desc_skip         (desc_skip),
    .desc_info         (desc_info),
    .slot_release      (slot_release),
    .release_chan      (release_chan),
    .release_slot      (release_slot),
    .hold_valid        (hold_valid),
    .hold_release      (hold_release),
    .hold_chan         (hold_chan),
    .hold_code_base    (hold_code_base),
    .hold_code_count   (hold_code_count),
    .hold_skip         (hold_skip),
    .hold_interval_end (hold_interval_end),
    .hold_info         (hold_info),
    .hold_i            (hold_i),
    .hold_q            (hold_q)
  );

  bind dsb_sram_512x32 macro_probe u_probe (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (wdata),
    .wmask  (wmask),
    .rdata  (rdata)
  );

  // model options
  int  accumulate_edges = 4;
  int  hold_edges = 0;
  bit  window_fault = 1'b0;
  int  max_errors = 20;
  int  extra_intervals = 24;

  // records
  typedef struct {
    int                      chan;
    int                      slot;
    bit                      skip;
    dsb_pkg::interval_info_t info;
    int                      sum_i [128];
    int                      sum_q [128];
    int                      accept_edge;
    int                      last_read_edge;
    int                      free_edge;
    bit                      released;
    bit                      after_skip;
  } interval_t;

  typedef struct {
    int interval;
    int pass;
    int last_read_edge;
    int visible;
    int release_edge;
    bit late_reported;
  } entry_t;

  typedef struct {
    logic [8:0]  addr;
    logic [31:0] even;
    logic [31:0] odd;
    int          grant_edge;
  } write_t;

  interval_t intervals [$];
  entry_t    entries [$];
  write_t    granted [2][$];
  int        ready_queue [$];
  int        pass_queue [$];
  int        hop_list [$];

  int errors = 0;
  int edge_count = 0;
  bit running = 1'b0;

  task automatic mismatch(string text);
    errors++;
    if (errors <= max_errors)
      $display("MISMATCH edge %0d: %s", edge_count, text);
    if (errors == max_errors) begin
      $display("stopped at the limit of %0d mismatches", max_errors);
      finish_run();
    end
  endtask

  // samples of every port at each rising edge
  logic [1:0]              sample_request;
  logic [1:0]              sample_grant;
  logic                    sample_desc_valid;
  logic                    sample_desc_ready;
  logic                    sample_slot_release;
  logic [1:0]              sample_release_chan;
  logic [1:0]              sample_release_slot;
  logic                    sample_hold_valid;
  logic                    sample_hold_release;
  logic [1:0]              sample_hold_chan;
  logic [6:0]              sample_hold_code_base;
  logic [5:0]              sample_hold_code_count;
  logic                    sample_hold_skip;
  logic                    sample_hold_interval_end;
  dsb_pkg::interval_info_t sample_hold_info;
  logic [LANES-1:0][22:0]  sample_hold_i;
  logic [LANES-1:0][22:0]  sample_hold_q;

  always @(posedge clk) begin
    edge_count++;
    sample_request = wr_request;
    sample_grant = wr_grant;
    sample_desc_valid = desc_valid;
    sample_desc_ready = desc_ready;
    sample_slot_release = slot_release;
    sample_release_chan = release_chan;
    sample_release_slot = release_slot;
    sample_hold_valid = hold_valid;
    sample_hold_release = hold_release;
    sample_hold_chan = hold_chan;
    sample_hold_code_base = hold_code_base;
    sample_hold_code_count = hold_code_count;
    sample_hold_skip = hold_skip;
    sample_hold_interval_end = hold_interval_end;
    sample_hold_info = hold_info;
    sample_hold_i = hold_i;
    sample_hold_q = hold_q;
  end

  // expected values
  function automatic int pass_count(int pass);
    return (128 - pass * LANES) < LANES ? 128 - pass * LANES : LANES;
  endfunction

  function automatic void despread_interval(int id, logic [31:0] even [64], logic [31:0] odd [64]);
    int rail_i [128];
    int rail_q [128];
    int hop = intervals[id].info.hop;
    int zero_logical = (128 - hop) % 128;
    for (int k = 0; k < 64; k++) begin
      rail_i[2*k] = $signed(even[k][31:16]);
      rail_q[2*k] = $signed(even[k][15:0]);
      rail_i[2*k + 1] = $signed(odd[k][31:16]);
      rail_q[2*k + 1] = $signed(odd[k][15:0]);
    end

    for (int q = 0; q < 128; q++) begin
      int physical = despread_model_pkg::physical_code(q, hop);
      // fault case: lanes after physical code 0 in a pass keep the unshifted window
      if (window_fault && q > zero_logical && q / LANES == zero_logical / LANES)
        physical = (physical + 1) % 128;
      intervals[id].sum_i[q] = despread_model_pkg::despread_rail(physical, rail_i);
      intervals[id].sum_q[q] = despread_model_pkg::despread_rail(physical, rail_q);
    end
  endfunction

  // writer model: four channels, four slots each
  int          phase = 0;
  int          slot_owner [4][4];
  int          next_slot [4];
  int          fill_interval [4];
  int          fill_target [4];
  int          fill_count [4];
  logic [31:0] fill_even [4][64];
  logic [31:0] fill_odd [4][64];
  int          extra_left;
  int          last_accepted = -1;
  int          write_chan [2];
  int          request_edge [2];
  int          write_percent = 0;
  int          pace_left = 0;

  function automatic logic [31:0] random_chip(int style);
    logic [15:0] i_part;
    logic [15:0] q_part;
    case (style)
      1: return {16'h8000, 16'h8000};
      2: return {16'h7fff, 16'h7fff};
      3: return {16'h8000, 16'h7fff};
      default: begin
        i_part = $urandom;
        q_part = $urandom;
        return {i_part, q_part};
      end
    endcase
  endfunction

  function automatic void start_interval(int chan);
    interval_t record;
    int        slot = next_slot[chan];
    int        style;
    bit        cut;
    record.chan = chan;
    record.slot = slot;
    record.info.frame = 8'($urandom);
    record.info.interval = 6'($urandom);
    record.info.frame_last = 1'($urandom);
    record.accept_edge = -1;
    record.last_read_edge = -1;
    record.free_edge = -1;
    record.released = 1'b0;
    record.after_skip = 1'b0;

    cut = phase == 2 && $urandom_range(11, 0) == 0;
    record.skip = cut;
    if (cut || hop_list.size() == 0) begin
      record.info.hop = 7'($urandom);
      extra_left--;
    end else begin
      record.info.hop = 7'(hop_list.pop_front());
    end

    intervals.push_back(record);
    fill_interval[chan] = intervals.size() - 1;
    fill_target[chan] = cut ? $urandom_range(63, 0) : 64;
    fill_count[chan] = 0;
    slot_owner[chan][slot] = fill_interval[chan];
    next_slot[chan] = (slot + 1) % 4;

    style = $urandom_range(7, 0);
    for (int k = 0; k < 64; k++) begin
      fill_even[chan][k] = random_chip(style < 4 ? 0 : style - 3);
      fill_odd[chan][k] = random_chip(style < 4 ? 0 : style - 3);
    end
  endfunction

  function automatic void complete_interval(int chan);
    int id = fill_interval[chan];
    if (!intervals[id].skip)
      despread_interval(id, fill_even[chan], fill_odd[chan]);
    ready_queue.push_back(id);
    fill_interval[chan] = -1;
  endfunction

  function automatic void free_slot(int id, int edge_number);
    int chan = intervals[id].chan;
    int slot = intervals[id].slot;
    if (slot_owner[chan][slot] == id)
      slot_owner[chan][slot] = -1;
    intervals[id].free_edge = edge_number;
  endfunction

  // macro model: contents from the writes seen at the pins, data out one cycle after the sampling edge
  logic [31:0] macro_memory [4][512];
  logic [31:0] macro_rdata [4];
  logic [31:0] macro_pending_data [4][$];
  int          macro_pending_cycle [4][$];
  int          macro_latency = 1;
  int          macro_reads_checked = 0;

  task automatic check_macro_data();
    for (int k = 0; k < 4; k++) begin
      while (macro_pending_cycle[k].size() > 0 && macro_pending_cycle[k][0] <= edge_count - 1) begin
        void'(macro_pending_cycle[k].pop_front());
        macro_rdata[k] = macro_pending_data[k].pop_front();
      end
      if (macro_probe_pkg::rdata[k] !== macro_rdata[k])
        mismatch($sformatf("u_cb%0d: data out %h, model %h", k, macro_probe_pkg::rdata[k], macro_rdata[k]));
    end
  endtask

  // read model state
  int next_pair = 0;
  int previous_read_edge = -1;
  int start_low = 1;
  int start_high = 8;
  int stall_low = 0;
  int stall_high = 2;
  int write_delay = -1;
  int next_visible = 0;
  int pending_entry = -1;
  int fill_first_read = -1;
  int fill_last_read = -1;
  int fill_done = 0;
  int last_progress = 0;

  // figures for the summary
  int reads_checked = 0;
  int deferred_reads = 0;
  int deferred_last = 0;
  int stalled_passes = 0;
  int entries_checked = 0;
  int lanes_checked = 0;
  int skips_checked = 0;
  int longest_hold = 0;
  int longest_grant = 0;
  bit position_seen [PASSES][3];
  bit hop_seen [128];

  logic [1:0]              snapshot_chan;
  logic [6:0]              snapshot_code_base;
  logic [5:0]              snapshot_code_count;
  logic                    snapshot_skip;
  logic                    snapshot_interval_end;
  dsb_pkg::interval_info_t snapshot_info;
  logic [LANES-1:0][22:0]  snapshot_i;
  logic [LANES-1:0][22:0]  snapshot_q;

  function automatic logic [8:0] chip_address(int id, int pair);
    return {1'(intervals[id].slot >> 1), 2'(intervals[id].chan), 6'(pair)};
  endfunction

  task automatic check_new_entry(int id);
    int iv = entries[id].interval;
    int pass = entries[id].pass;
    int expected;
    string where = $sformatf("hold entry %0d (interval %0d, pass %0d)", id, iv, pass);

    if (sample_hold_chan !== 2'(intervals[iv].chan))
      mismatch($sformatf("%s: hold_chan %0d, model %0d", where, sample_hold_chan, intervals[iv].chan));
    if (sample_hold_info !== intervals[iv].info)
      mismatch($sformatf("%s: hold_info %h, model %h", where, sample_hold_info, intervals[iv].info));
    if (sample_hold_skip !== intervals[iv].skip)
      mismatch($sformatf("%s: hold_skip %b, model %b", where, sample_hold_skip, intervals[iv].skip));

    if (intervals[iv].skip) begin
      if (sample_hold_code_count !== 6'd0)
        mismatch($sformatf("%s: skipped interval with hold_code_count %0d", where, sample_hold_code_count));
      if (sample_hold_interval_end !== 1'b1)
        mismatch($sformatf("%s: skipped interval without hold_interval_end", where));
      skips_checked++;
      return;
    end

    if (sample_hold_code_base !== 7'(pass * LANES))
      mismatch($sformatf("%s: hold_code_base %0d, model %0d", where, sample_hold_code_base, pass * LANES));
    if (sample_hold_code_count !== 6'(pass_count(pass)))
      mismatch($sformatf("%s: hold_code_count %0d, model %0d", where, sample_hold_code_count, pass_count(pass)));
    if (sample_hold_interval_end !== (pass == PASSES - 1))
      mismatch($sformatf("%s: hold_interval_end %b", where, sample_hold_interval_end));

    for (int lane = 0; lane < pass_count(pass); lane++) begin
      int q = pass * LANES + lane;
      if (sample_hold_i[lane] !== 23'(intervals[iv].sum_i[q]) || sample_hold_q[lane] !== 23'(intervals[iv].sum_q[q]))
        mismatch($sformatf("%s: lane %0d (code %0d, hop %0d) gives %0d %0d, model %0d %0d", where, lane, q,
                           intervals[iv].info.hop, $signed(sample_hold_i[lane]), $signed(sample_hold_q[lane]),
                           intervals[iv].sum_i[q], intervals[iv].sum_q[q]));
      lanes_checked++;
    end

    // the address edge is one before the macros sample, and an entry shows one edge after it is loaded
    if (entries[id].last_read_edge < 0) begin
      mismatch($sformatf("%s appeared before its last chip pair was read", where));
    end else begin
      expected = entries[id].last_read_edge + accumulate_edges + hold_edges;
      if (edge_count != expected)
        mismatch($sformatf("%s visible at edge %0d, model %0d (last read at edge %0d)", where, edge_count,
                           expected, entries[id].last_read_edge));
    end

    for (int position = 0; position < 3; position++) begin
      int lane = position == 0 ? 0 : (position == 1 ? pass_count(pass) / 2 : pass_count(pass) - 1);
      if (despread_model_pkg::physical_code(pass * LANES + lane, intervals[iv].info.hop) == 0)
        position_seen[pass][position] = 1'b1;
    end
    hop_seen[intervals[iv].info.hop] = 1'b1;
    entries_checked++;
  endtask

  task automatic process_hold();
    if ($isunknown(sample_hold_valid)) begin
      mismatch("hold_valid unknown");
      return;
    end

    if (pending_entry >= 0) begin
      if (!sample_hold_valid)
        mismatch($sformatf("hold entry %0d withdrawn before hold_release", pending_entry));
      else if (sample_hold_chan !== snapshot_chan || sample_hold_code_base !== snapshot_code_base
               || sample_hold_code_count !== snapshot_code_count || sample_hold_skip !== snapshot_skip
               || sample_hold_interval_end !== snapshot_interval_end || sample_hold_info !== snapshot_info
               || sample_hold_i !== snapshot_i || sample_hold_q !== snapshot_q)
        mismatch($sformatf("hold entry %0d changed before hold_release", pending_entry));
    end else if (sample_hold_valid) begin
      if (next_visible >= entries.size()) begin
        mismatch("hold entry with no accepted descriptor left");
      end else begin
        check_new_entry(next_visible);
        entries[next_visible].visible = edge_count;
        pending_entry = next_visible;
        next_visible++;
        last_progress = edge_count;
        snapshot_chan = sample_hold_chan;
        snapshot_code_base = sample_hold_code_base;
        snapshot_code_count = sample_hold_code_count;
        snapshot_skip = sample_hold_skip;
        snapshot_interval_end = sample_hold_interval_end;
        snapshot_info = sample_hold_info;
        snapshot_i = sample_hold_i;
        snapshot_q = sample_hold_q;
      end
    end

    if (next_visible < entries.size() && pending_entry != next_visible) begin
      int late = entries[next_visible].last_read_edge;
      if (late >= 0 && edge_count > late + accumulate_edges + hold_edges && !entries[next_visible].late_reported) begin
        entries[next_visible].late_reported = 1'b1;
        mismatch($sformatf("hold entry %0d not visible at edge %0d, model edge %0d", next_visible, edge_count,
                           late + accumulate_edges + hold_edges));
      end
    end

    if (sample_hold_valid && sample_hold_release === 1'b1 && pending_entry >= 0) begin
      int iv = entries[pending_entry].interval;
      entries[pending_entry].release_edge = edge_count;
      if (edge_count - entries[pending_entry].visible > longest_hold)
        longest_hold = edge_count - entries[pending_entry].visible;
      if (intervals[iv].skip && intervals[iv].free_edge < 0)
        intervals[iv].free_edge = edge_count + 16;
      pending_entry = -1;
    end
  endtask

  task automatic process_release();
    int chan;
    int slot;
    int id;
    if ($isunknown(sample_slot_release)) begin
      mismatch("slot_release unknown");
      return;
    end
    if (!sample_slot_release)
      return;

    chan = sample_release_chan;
    slot = sample_release_slot;
    id = slot_owner[chan][slot];
    if (id < 0 || intervals[id].accept_edge < 0) begin
      mismatch($sformatf("slot_release of channel %0d slot %0d, which holds no accepted interval", chan, slot));
      return;
    end
    if (intervals[id].released)
      mismatch($sformatf("second slot_release of interval %0d", id));
    if (!intervals[id].skip && (intervals[id].last_read_edge < 0 || intervals[id].last_read_edge > edge_count))
      mismatch($sformatf("slot_release of interval %0d before its last chip pair was read", id));
    intervals[id].released = 1'b1;
    free_slot(id, edge_count);
  endtask

  task automatic process_edge();
    macro_probe_pkg::access_t access;
    bit          read_seen [4];
    bit          write_seen [4];
    logic [8:0]  read_addr [4];
    logic [8:0]  write_addr [4];
    logic [31:0] write_data [4];
    logic [31:0] write_mask [4];
    bit          pair_read [2];
    bit          pair_written [2];
    logic [8:0]  pair_addr [2];

    check_macro_data();
    for (int k = 0; k < 4; k++) begin
      read_seen[k] = 1'b0;
      write_seen[k] = 1'b0;
    end
    while (macro_probe_pkg::accesses.size() > 0) begin
      access = macro_probe_pkg::accesses.pop_front();
      if (access.macro < 0) begin
        mismatch("access to a macro that is not one of u_cb0 to u_cb3");
      end else if (access.unknown) begin
        mismatch($sformatf("u_cb%0d: enable or write unknown", access.macro));
      end else if (access.write) begin
        macro_memory[access.macro][access.addr] = (macro_memory[access.macro][access.addr] & ~access.wmask)
                                                  | (access.wdata & access.wmask);
        write_seen[access.macro] = 1'b1;
        write_addr[access.macro] = access.addr;
        write_data[access.macro] = access.wdata;
        write_mask[access.macro] = access.wmask;
      end else begin
        macro_pending_data[access.macro].push_back(macro_memory[access.macro][access.addr]);
        macro_pending_cycle[access.macro].push_back(edge_count + macro_latency - 1);
        macro_reads_checked++;
        read_seen[access.macro] = 1'b1;
        read_addr[access.macro] = access.addr;
      end
    end

    // descriptor taken
    if ($isunknown(sample_desc_ready))
      mismatch("desc_ready unknown");
    if (sample_desc_valid && sample_desc_ready === 1'b1) begin
      int id = ready_queue.pop_front();
      intervals[id].accept_edge = edge_count;
      intervals[id].after_skip = last_accepted >= 0 && intervals[last_accepted].skip;
      last_accepted = id;
      last_progress = edge_count;
      if (intervals[id].skip) begin
        entry_t entry = '{interval: id, pass: -1, last_read_edge: -1, visible: -1, release_edge: -1, late_reported: 0};
        entries.push_back(entry);
      end else begin
        for (int pass = 0; pass < PASSES; pass++) begin
          entry_t entry = '{interval: id, pass: pass, last_read_edge: -1, visible: -1, release_edge: -1, late_reported: 0};
          entries.push_back(entry);
          pass_queue.push_back(entries.size() - 1);
        end
      end
    end

    // chip-pair writes: both macros of the pair at once, in grant order
    for (int pair = 0; pair < 2; pair++) begin
      if ($isunknown(sample_grant[pair]) && sample_request[pair])
        mismatch($sformatf("wr_grant[%0d] unknown", pair));
      if (sample_request[pair] && sample_grant[pair] === 1'b1) begin
        write_t record;
        record.addr = wr_addr[pair];
        record.even = wr_even[pair];
        record.odd = wr_odd[pair];
        record.grant_edge = edge_count;
        if (edge_count - request_edge[pair] > 1)
          mismatch($sformatf("write to pair %0d waited %0d cycles for its grant", pair,
                             edge_count - request_edge[pair]));
        if (edge_count - request_edge[pair] > longest_grant)
          longest_grant = edge_count - request_edge[pair];
        granted[pair].push_back(record);
        last_progress = edge_count;
      end

      pair_written[pair] = write_seen[2*pair] || write_seen[2*pair + 1];
      if (pair_written[pair]) begin
        if (!(write_seen[2*pair] && write_seen[2*pair + 1]) || write_addr[2*pair] !== write_addr[2*pair + 1]) begin
          mismatch($sformatf("pair %0d: the two macros were not written together at one address", pair));
        end else if (granted[pair].size() == 0) begin
          mismatch($sformatf("pair %0d written with no granted write", pair));
        end else begin
          write_t record = granted[pair].pop_front();
          if (write_addr[2*pair] !== record.addr || write_data[2*pair] !== record.even
              || write_data[2*pair + 1] !== record.odd)
            mismatch($sformatf("pair %0d: macro write %h %h %h, granted %h %h %h", pair, write_addr[2*pair],
                               write_data[2*pair], write_data[2*pair + 1], record.addr, record.even, record.odd));
          if (write_mask[2*pair] !== '1 || write_mask[2*pair + 1] !== '1)
            mismatch($sformatf("pair %0d: chip write with a partial bit mask", pair));
          if (write_delay < 0)
            write_delay = edge_count - record.grant_edge;
          else if (edge_count - record.grant_edge != write_delay)
            mismatch($sformatf("pair %0d: write reached the macros %0d edges after its grant, earlier %0d", pair,
                               edge_count - record.grant_edge, write_delay));
        end
      end

      pair_read[pair] = read_seen[2*pair] || read_seen[2*pair + 1];
      pair_addr[pair] = read_addr[2*pair];
      if (pair_read[pair] && (!(read_seen[2*pair] && read_seen[2*pair + 1]) || read_addr[2*pair] !== read_addr[2*pair + 1])) begin
        mismatch($sformatf("pair %0d: the two macros were not read together at one address", pair));
      end
    end

    // a release at this edge frees the hold for a read at this edge, and the read comes before its slot release
    process_hold();
    read_model(pair_read, pair_addr, pair_written);
    process_release();
  endtask

  // cycle model of the read stream at the macro pins
  task automatic read_model(bit pair_read [2], logic [8:0] pair_addr [2], bit pair_written [2]);
    int    entry;
    int    iv;
    int    pass;
    int    pair;
    bit    candidate;
    string where;

    if (pass_queue.size() == 0) begin
      if (pair_read[0] || pair_read[1])
        mismatch("chip-buffer read with no pass in progress");
      return;
    end

    entry = pass_queue[0];
    iv = entries[entry].interval;
    pass = entries[entry].pass;
    pair = intervals[iv].slot % 2;
    where = $sformatf("interval %0d pass %0d chip pair %0d", iv, pass, next_pair);

    if (pair_read[1 - pair])
      mismatch($sformatf("%s: read of pair %0d while the pass is on pair %0d", where, 1 - pair, pair));

    // the port is free for the pass unless a write takes it
    candidate = !pair_written[pair];
    if (pair_written[pair] && next_pair > 0)
      deferred_reads++;
    if (pair_written[pair] && next_pair == 63)
      deferred_last++;

    if (pair_read[pair]) begin
      if (pair_addr[pair] !== chip_address(iv, next_pair))
        mismatch($sformatf("%s: read address %h, model %h", where, pair_addr[pair], chip_address(iv, next_pair)));

      if (next_pair == 0 && pass == 0 && intervals[iv].after_skip) begin
        if (edge_count <= intervals[iv].accept_edge)
          mismatch($sformatf("%s: read before its descriptor was taken", where));
      end else if (next_pair == 0 && pass == 0) begin
        int delay = edge_count - intervals[iv].accept_edge;
        if (delay < start_high)
          start_high = delay;
        if (start_low > start_high)
          mismatch($sformatf("%s: first read %0d edges after the descriptor, where earlier intervals took %0d or more",
                             where, delay, start_low));
      end

      if (next_pair == 63 && entry > 0) begin
        int freed = entries[entry - 1].release_edge;
        if (freed < 0) begin
          mismatch($sformatf("%s: last chip pair read while hold entry %0d is not released", where, entry - 1));
        end else begin
          if (edge_count - freed < stall_high)
            stall_high = edge_count - freed;
          if (stall_low > stall_high)
            mismatch($sformatf("%s: last chip pair read %0d edges after hold_release, where earlier passes waited %0d or more",
                               where, edge_count - freed, stall_low));
          if (freed >= previous_read_edge)
            stalled_passes++;
        end
      end

      if (iv < FILL_INTERVALS && previous_read_edge >= 0 && edge_count != previous_read_edge + 1)
        mismatch($sformatf("%s: gap of %0d edges in the read stream while every interval was ready", where,
                           edge_count - previous_read_edge - 1));
      if (iv < FILL_INTERVALS && fill_first_read < 0)
        fill_first_read = edge_count;
      if (iv < FILL_INTERVALS && next_pair == 63 && pass == PASSES - 1) begin
        fill_done++;
        if (fill_done == FILL_INTERVALS)
          fill_last_read = edge_count;
      end

      previous_read_edge = edge_count;
      reads_checked++;
      last_progress = edge_count;
      next_pair++;
      if (next_pair == 64) begin
        entries[entry].last_read_edge = edge_count;
        if (pass == PASSES - 1)
          intervals[iv].last_read_edge = edge_count;
        void'(pass_queue.pop_front());
        next_pair = 0;
      end
      return;
    end

    // no read: the model must have a reason
    if (!candidate)
      return;
    if (next_pair == 0 && pass == 0 && intervals[iv].after_skip)
      return;
    if (next_pair == 0 && pass == 0) begin
      int delay = edge_count - intervals[iv].accept_edge;
      if (delay + 1 > start_low)
        start_low = delay + 1;
      if (start_low > start_high)
        mismatch($sformatf("%s: no read %0d edges after the descriptor, where earlier intervals took %0d or fewer",
                           where, delay, start_high));
      return;
    end
    if (next_pair == 63 && entry > 0) begin
      int freed = entries[entry - 1].release_edge;
      if (freed < 0)
        return;
      if (edge_count - freed + 1 > stall_low)
        stall_low = edge_count - freed + 1;
      if (stall_low > stall_high)
        mismatch($sformatf("%s: no read %0d edges after hold_release, where earlier passes waited %0d or fewer",
                           where, edge_count - freed, stall_high));
      return;
    end
    mismatch($sformatf("%s: no read at edge %0d with the port free", where, edge_count));
  endtask

  // stimulus
  int release_wait = -1;
  bit release_drawn = 1'b0;

  function automatic int draw_release_delay();
    int id = pending_entry >= 0 ? pending_entry : next_visible;
    int count = id < entries.size() && entries[id].pass >= 0 ? pass_count(entries[id].pass) : 1;
    if (phase < 2)
      return $urandom_range(2, 0);
    case ($urandom_range(19, 0))
      0, 1, 2, 3, 4, 5: return 0;
      6, 7, 8, 9, 10: return $urandom_range(8, 1);
      11, 12, 13, 14, 15: return 2 * count + $urandom_range(4, 0);
      default: return $urandom_range(300, 60);
    endcase
  endfunction

  task automatic drive();
    // hold release, one pulse per entry after a random delay
    hold_release = 1'b0;
    if (pending_entry < 0 && next_visible > 0 && entries[next_visible - 1].release_edge == edge_count)
      release_drawn = 1'b0;
    if (hold_valid === 1'b1) begin
      if (!release_drawn) begin
        release_drawn = 1'b1;
        release_wait = draw_release_delay();
      end
      if (release_wait == 0)
        hold_release = 1'b1;
      else
        release_wait--;
    end

    // descriptors in completion order
    if (desc_valid && sample_desc_ready === 1'b1)
      desc_valid = 1'b0;
    if (!desc_valid && ready_queue.size() > 0 && (phase != 0)) begin
      int id = ready_queue[0];
      desc_valid = 1'b1;
      desc_chan = 2'(intervals[id].chan);
      desc_slot = 2'(intervals[id].slot);
      desc_skip = intervals[id].skip;
      desc_info = intervals[id].info;
    end

    // free the slots of skipped intervals that got no slot_release
    foreach (intervals[id]) begin
      if (intervals[id].skip && intervals[id].free_edge == edge_count && !intervals[id].released)
        free_slot(id, edge_count);
    end

    // phases: fill every slot, read them back to back, then random traffic
    if (phase == 0 && ready_queue.size() == FILL_INTERVALS)
      phase = 1;
    if (phase == 1 && fill_last_read >= 0)
      phase = 2;

    // new intervals
    for (int chan = 0; chan < 4; chan++) begin
      if (phase != 1 && fill_interval[chan] < 0 && (hop_list.size() > 0 || extra_left > 0)
          && slot_owner[chan][next_slot[chan]] < 0
          && (phase == 2 || intervals.size() < FILL_INTERVALS))
        start_interval(chan);
      if (fill_interval[chan] >= 0 && fill_count[chan] == fill_target[chan])
        complete_interval(chan);
    end

    // write pace: mostly the specification's rate, with bursts
    if (pace_left == 0) begin
      pace_left = $urandom_range(3000, 500);
      write_percent = $urandom_range(3, 0) == 0 ? 25 : 5;
    end
    pace_left--;

    // chip-pair writes
    for (int pair = 0; pair < 2; pair++) begin
      if (wr_request[pair] && sample_grant[pair] === 1'b1) begin
        int chan = write_chan[pair];
        fill_count[chan]++;
        wr_request[pair] = 1'b0;
        if (fill_count[chan] == fill_target[chan])
          complete_interval(chan);
      end
      if (!wr_request[pair] && phase != 1) begin
        int choices [$];
        for (int chan = 0; chan < 4; chan++) begin
          if (fill_interval[chan] >= 0 && intervals[fill_interval[chan]].slot % 2 == pair
              && fill_count[chan] < fill_target[chan])
            choices.push_back(chan);
        end
        if (choices.size() > 0 && (phase == 0 ? $urandom_range(1, 0) == 0 : $urandom_range(99, 0) < write_percent)) begin
          int chan = choices[$urandom_range(choices.size() - 1, 0)];
          int k = fill_count[chan];
          write_chan[pair] = chan;
          wr_request[pair] = 1'b1;
          wr_addr[pair] = chip_address(fill_interval[chan], k);
          wr_even[pair] = fill_even[chan][k];
          wr_odd[pair] = fill_odd[chan][k];
          request_edge[pair] = edge_count + 1;
        end
      end
    end
  endtask

  task automatic finish_run();
    if (errors < max_errors) begin
      for (int pass = 0; pass < PASSES; pass++)
        for (int position = 0; position < 3; position++)
          if (!position_seen[pass][position])
            mismatch($sformatf("physical code 0 never at position %0d of pass %0d", position, pass));
      foreach (hop_seen[hop])
        if (!hop_seen[hop])
          mismatch($sformatf("hop offset %0d never despread", hop));
      foreach (intervals[id])
        if (!intervals[id].skip && !intervals[id].released)
          mismatch($sformatf("interval %0d never got its slot_release", id));
      if (next_visible != entries.size() || pending_entry >= 0)
        mismatch($sformatf("%0d of %0d hold entries left", entries.size() - next_visible, entries.size()));
      if (granted[0].size() + granted[1].size() > 0)
        mismatch("granted writes never reached the macros");
    end

    $display("read side LANES=%0d: %0d intervals, %0d hold entries (%0d skipped), %0d lanes and %0d reads checked",
             LANES, intervals.size(), entries_checked + skips_checked, skips_checked, lanes_checked, reads_checked);
    $display("read side LANES=%0d: %0d macro reads checked, %0d reads deferred by writes (%0d of them last in their pass)",
             LANES, macro_reads_checked, deferred_reads, deferred_last);
    $display("read side LANES=%0d: %0d passes stalled by hold_release, longest hold %0d cycles",
             LANES, stalled_passes, longest_hold);
    if (fill_last_read >= 0)
      $display("read side LANES=%0d: %0d intervals back to back in %0d cycles, model %0d", LANES, FILL_INTERVALS,
               fill_last_read - fill_first_read + 1, FILL_INTERVALS * 64 * PASSES);
    $display("read side LANES=%0d: descriptor to first read %0d to %0d edges, hold_release to last read %0d to %0d",
             LANES, start_low, start_high, stall_low, stall_high);
    $display("read side LANES=%0d: grant to macro write %0d edges, longest wait for a grant %0d cycles",
             LANES, write_delay, longest_grant);
    if (errors > 0)
      $error("read side LANES=%0d: %0d mismatches against the model", LANES, errors);
    else
      $display("read side LANES=%0d: every entry matched the model", LANES);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("model_accumulate=%d", accumulate_edges));
    void'($value$plusargs("model_hold=%d", hold_edges));
    void'($value$plusargs("model_macro_latency=%d", macro_latency));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("extra_intervals=%d", extra_intervals));
    window_fault = $test$plusargs("model_window_fault");
    despread_model_pkg::build_codes();

    for (int pass = 0; pass < PASSES; pass++) begin
      int count;
      int lanes [3];
      count = pass_count(pass);
      lanes = '{0, count / 2, count - 1};
      foreach (lanes[k])
        hop_list.push_back((256 - pass * LANES - lanes[k]) % 128);
    end
    begin
      int sweep [128];
      foreach (sweep[k])
        sweep[k] = k;
      sweep.shuffle();
      foreach (sweep[k])
        hop_list.push_back(sweep[k]);
    end
    extra_left = extra_intervals;

    for (int chan = 0; chan < 4; chan++) begin
      next_slot[chan] = 0;
      fill_interval[chan] = -1;
      for (int slot = 0; slot < 4; slot++)
        slot_owner[chan][slot] = -1;
    end

    rst_n = 1'b0;
    wr_request = '0;
    wr_addr = '0;
    wr_even = '0;
    wr_odd = '0;
    desc_valid = 1'b0;
    desc_chan = '0;
    desc_slot = '0;
    desc_skip = 1'b0;
    desc_info = '0;
    hold_release = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    macro_probe_pkg::accesses.delete();
    for (int k = 0; k < 4; k++) begin
      macro_rdata[k] = macro_probe_pkg::rdata[k];
      for (int word = 0; word < 512; word++)
        macro_memory[k][word] = 'x;
    end
    running = 1'b1;
  end

  always @(negedge clk) begin
    if (running) begin
      process_edge();
      drive();
      if (hop_list.size() == 0 && extra_left <= 0 && ready_queue.size() == 0 && !desc_valid && pass_queue.size() == 0
          && next_visible == entries.size() && pending_entry < 0 && fill_interval[0] < 0 && fill_interval[1] < 0
          && fill_interval[2] < 0 && fill_interval[3] < 0)
        finish_run();
      if (edge_count - last_progress > 5000) begin
        mismatch("no read, descriptor or hold entry for 5000 cycles");
        finish_run();
      end
    end
  end

endmodule
