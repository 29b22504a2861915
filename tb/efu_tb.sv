// Corfu-EFU testbench

`timescale 1ns/1ps

module efu_tb;

  import efu_ref_model::*;

  localparam int LATENCY_BOUND      = 11;
  localparam int UNICAST_LATENCY    = 8;
  localparam int RELEASE_FREE_BOUND = 6;
  localparam int FANOUT0_FREE_BOUND = 11;
  localparam int STAGE_DEPTH        = 12;
  localparam int WINDOW_ROWS        = 8;
  localparam int QUEUED_WORDS       = 3;
  localparam int SWEEP_SLACK        = 12;
  localparam int AXI_TIMEOUT        = 4000;
  localparam int WHEEL              = 256;

  // queue manager drain modes
  localparam int DRAIN_FREE   = 0;
  localparam int DRAIN_STALL  = 1;
  localparam int DRAIN_RANDOM = 2;

  // clocks
  real period_ns;
  bit  core_clk = 0;
  bit  axi_clk = 0;
  bit  engine_on = 0;

  // resets and scan
  logic       core_rst_n;
  logic       axi_rst_n;
  logic       scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // event input
  logic         ev_valid;
  logic [255:0] ev_data;
  wire          ev_ready;

  // lanes
  wire          lane0_valid;
  wire  [127:0] lane0_data;
  wire          lane1_valid;
  wire  [127:0] lane1_data;
  wire          lane2_valid;
  wire  [127:0] lane2_data;
  wire          lane3_valid;
  wire  [127:0] lane3_data;
  logic [3:0]   lane_credit;

  // release and free
  logic        rel0_valid;
  logic [10:0] rel0_id;
  logic        rel1_valid;
  logic [10:0] rel1_id;
  wire         rel_ready;
  wire         free0_valid;
  wire  [10:0] free0_id;
  wire         free1_valid;
  wire  [10:0] free1_id;

  // AXI4-Lite
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  efu dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_ready      (ev_ready),
    .lane0_valid   (lane0_valid),
    .lane0_data    (lane0_data),
    .lane0_credit  (lane_credit[0]),
    .lane1_valid   (lane1_valid),
    .lane1_data    (lane1_data),
    .lane1_credit  (lane_credit[1]),
    .lane2_valid   (lane2_valid),
    .lane2_data    (lane2_data),
    .lane2_credit  (lane_credit[2]),
    .lane3_valid   (lane3_valid),
    .lane3_data    (lane3_data),
    .lane3_credit  (lane_credit[3]),
    .rel0_valid    (rel0_valid),
    .rel0_id       (rel0_id),
    .rel1_valid    (rel1_valid),
    .rel1_id       (rel1_id),
    .rel_ready     (rel_ready),
    .free0_valid   (free0_valid),
    .free0_id      (free0_id),
    .free1_valid   (free1_valid),
    .free1_id      (free1_id),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  wire [3:0]        lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  wire [3:0][127:0] lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};

  // run state
  efu_model model;
  string    test_name;
  int       seed;
  longint   cycle;
  longint   next_edge;
  bit       axi_tick;
  int       failures;
  longint   watchdog_limit;

  // report a failure; the run stops after a few
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, next_edge, reason);
    if (failures >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // clocks, axi_clk rising with every second core_clk edge
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = 0;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // reset tracking

  bit     core_reset_hold;
  bit     axi_reset_hold;
  bit     core_held;
  bit     axi_held;
  bit     core_waiting;
  bit     core_live;
  bit     ev_ready_up;
  bit     rel_ready_up;
  longint core_quiet_from;
  longint core_release_edge;
  int     sweep_length;
  longint sweep_measured;
  longint ev_ready_edge;
  bit     axi_waiting;
  longint axi_quiet_from;
  longint axi_release_edge;

  function automatic longint first_axi_edge(longint at_edge);
    return (at_edge % 2 == 1) ? at_edge : at_edge + 1;
  endfunction

  // drive the reset pins as the run asks
  function automatic void apply_resets();
    bit core_assert;
    bit axi_assert;
    core_assert = core_reset_hold && !core_held;
    axi_assert = axi_reset_hold && !axi_held;

    // core pin
    if (core_assert) begin
      core_rst_n = 0;
      core_held = 1;
      core_waiting = 1;
      core_live = 0;
      ev_ready_up = 0;
      rel_ready_up = 0;
      core_quiet_from = next_edge + 3;
      core_release_edge = 0;
      restart_core_side();
    end else if (!core_reset_hold && core_held) begin
      core_rst_n = 1;
      core_held = 0;
      core_release_edge = next_edge;
    end

    // AXI pin
    if (axi_assert) begin
      axi_rst_n = 0;
      axi_held = 1;
      axi_waiting = 1;
      axi_quiet_from = first_axi_edge(next_edge) + 6;
      axi_release_edge = 0;
      if (!master_outside_reset) begin
        restart_axi_master();
      end
    end else if (!axi_reset_hold && axi_held) begin
      axi_rst_n = 1;
      axi_held = 0;
      axi_release_edge = first_axi_edge(next_edge);

      // A master outside the reset keeps its requests. What the slave took
      // before the reset will never be answered.
      if (master_outside_reset) begin
        drop_axi_accesses(1);
      end
    end

    // both low together clears the directory
    if (core_held && axi_held && (core_assert || axi_assert)) begin
      model.joint_reset();
    end
    if (core_held) begin
      sweep_length = model.clear_pending ? 256 : 128;
    end
  endfunction

  // no transfer while a port's logic is in reset
  function automatic void check_reset_windows();
    longint earliest;

    // core ports
    if (core_waiting && next_edge >= core_quiet_from) begin
      earliest = core_release_edge + sweep_length;
      if (!ev_ready_up && (lane_valid != 0 || free0_valid === 1'b1 || free1_valid === 1'b1)) begin
        fail("lane or free valid during core reset or sweep");
      end
      if (ev_ready === 1'b1 && !ev_ready_up) begin
        if (core_held || core_release_edge == 0 || next_edge < earliest) begin
          fail($sformatf("ev_ready high during core reset or sweep (%0d edges after the reset ended, sweep of %0d)",
                         core_release_edge == 0 ? 0 : next_edge - core_release_edge, sweep_length));
        end
        ev_ready_up = 1;
        core_live = 1;
        ev_ready_edge = next_edge;
        sweep_measured = next_edge - core_release_edge;
      end
      if (rel_ready === 1'b1 && !rel_ready_up) begin
        if (core_held || core_release_edge == 0 || next_edge < earliest) begin
          fail("rel_ready high during core reset or sweep");
        end
        rel_ready_up = 1;
      end
      if (ev_ready_up && rel_ready_up) begin
        core_waiting = 0;
        if (sweep_length == 256) begin
          model.sweep_done();
        end
        $display("[%0d] core ready %0d edges after its reset ended (sweep of %0d)", next_edge, sweep_measured, sweep_length);
      end else if (!core_held && core_release_edge != 0 && next_edge > earliest + SWEEP_SLACK) begin
        fail($sformatf("ev_ready or rel_ready still low %0d edges after the reset ended", next_edge - core_release_edge));
        core_waiting = 0;
        core_live = 1;
        ev_ready_up = 1;
        rel_ready_up = 1;
      end
    end

    // AXI ports, at axi_clk edges
    if (axi_waiting && axi_tick && next_edge >= axi_quiet_from) begin
      if (!axi_held && axi_release_edge != 0 && next_edge > axi_release_edge + 6) begin
        axi_waiting = 0;
      end else if ((s_axi_awready | s_axi_wready | s_axi_arready | s_axi_bvalid | s_axi_rvalid) !== 1'b0) begin
        fail("AXI ready or valid high while the AXI logic is in reset");
      end
    end

    // no unknown control output once reset has acted
    if (next_edge > 4) begin
      if ($isunknown({ev_ready, lane_valid, rel_ready, free0_valid, free1_valid})) begin
        fail("unknown value on a core control output");
      end
      if (axi_tick && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("unknown value on an AXI control output");
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // scheduler model

  typedef struct {
    bit [255:0] word;
    bit         wild;
    int         label;
  } send_t;

  send_t      send_q [$];
  bit         ev_pending;
  send_t      ev_item;
  efu_pool    payloads;
  int         serial_of [int];
  longint     label_edge [int];
  longint     accepted_total;
  longint     free_edge [PAYLOADS];

  // generator settings
  int         gen_remaining;
  int         gen_unicast;
  int         gen_vector;
  int         gen_multicast;
  int         gen_reserved;
  int         gen_bubble;
  int         gen_hot;
  bit [3:0]   gen_lanes;
  bit [3:0]   gen_banks;
  bit [10:0]  hot_queues [$];
  bit [8:0]   gen_groups [$];

  // pick a queue for generated traffic
  function automatic bit [10:0] pick_queue();
    int lane;
    if (hot_queues.size() > 0 && $urandom_range(0, 99) < gen_hot) begin
      return hot_queues[$urandom_range(0, hot_queues.size() - 1)];
    end
    do begin
      lane = $urandom_range(0, 3);
    end while (!gen_lanes[lane]);
    return efu_words::queue_on_lane(lane);
  endfunction

  // make one random enqueue word
  function automatic bit make_word(output bit [255:0] word);
    bit [10:0]       payload;
    bit [3:0][10:0]  qid;
    bit [3:0][44:0]  data;
    bit [1:0]        kind;
    bit [1:0]        count;
    bit [8:0]        group;
    int              pick;
    int              total;

    if (!payloads.take(gen_banks, payload)) return 0;
    total = gen_unicast + gen_vector + gen_multicast + gen_reserved;
    pick = $urandom_range(0, total - 1);
    if (pick < gen_unicast) begin
      kind = KIND_UNICAST;
    end else if (pick < gen_unicast + gen_vector) begin
      kind = KIND_VECTOR;
    end else if (pick < gen_unicast + gen_vector + gen_multicast && gen_groups.size() > 0) begin
      kind = KIND_MULTICAST;
    end else if (pick >= gen_unicast + gen_vector + gen_multicast) begin
      kind = KIND_RESERVED;
    end else begin
      kind = KIND_UNICAST;
    end
    count = $urandom;
    group = gen_groups.size() > 0 ? gen_groups[$urandom_range(0, gen_groups.size() - 1)] : 9'($urandom);
    for (int i = 0; i < 4; i++) begin
      qid[i] = pick_queue();
      data[i] = efu_words::random_data();
    end

    // vectors sometimes aim every slot at one queue
    if (kind == KIND_VECTOR && $urandom_range(0, 3) == 0) begin
      for (int i = 1; i < 4; i++) begin
        qid[i] = qid[0];
      end
    end
    word = efu_words::enqueue_word(kind, count, group, payload, 8'($urandom), qid, data);
    return 1;
  endfunction

  // queue a directed enqueue
  function automatic void send(bit [255:0] word, int label = 0, bit wild = 0);
    send_t item;
    item.word = word;
    item.wild = wild;
    item.label = label;
    send_q.push_back(item);
  endfunction

  // drive ev_valid and take accepted words into the model
  function automatic void drive_enqueue();
    string error;
    int    serial;
    if (core_held) begin
      ev_pending = 0;
    end else if (!ev_pending) begin
      if (send_q.size() > 0) begin
        ev_item = send_q.pop_front();
        ev_pending = 1;
      end else if (gen_remaining != 0 && $urandom_range(0, 99) >= gen_bubble) begin
        if (make_word(ev_item.word)) begin
          ev_item.wild = 0;
          ev_item.label = 0;
          ev_pending = 1;
          if (gen_remaining > 0) begin
            gen_remaining--;
          end
        end
      end
    end
    ev_valid = ev_pending;
    ev_data = ev_pending ? ev_item.word : {8{$urandom}};
    if (ev_pending && ev_ready === 1'b1 && ev_ready_up) begin
      serial = model.enqueue(ev_item.word, next_edge, ev_item.wild, error);
      if (error != "") begin
        fail(error);
      end
      if (ev_item.label != 0) begin
        serial_of[ev_item.label] = serial;
        label_edge[ev_item.label] = next_edge;
      end
      accepted_total++;
      ev_pending = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // queue manager model

  typedef struct {
    bit        valid0;
    bit [10:0] id0;
    bit        valid1;
    bit [10:0] id1;
  } pair_t;

  int         qm_outstanding [4];
  int         drain_mode;
  int         drain_percent;
  longint     stall_start;
  bit [3:0]   lane_hold;
  int         excess_pending [4];
  int         unowed_pending [4];
  int         unowed_taken [4];
  bit [10:0]  wheel [WHEEL][$];
  bit [10:0]  due_q [$];
  pair_t      manual_pairs [$];
  bit         rel_gate;
  bit         rel_same_bank;
  int         rel_bubble;
  int         rel_single;
  int         rel_delay_min;
  int         rel_delay_max;
  bit         rel_pending;
  pair_t      rel_pair;
  longint     releases_taken;
  longint     release_edge_of [PAYLOADS];
  int         releases_of [PAYLOADS];

  // reset with the core, as the integration rule asks
  function automatic void restart_core_side();
    model.core_reset();
    send_q.delete();
    ev_pending = 0;
    payloads.refill();
    serial_of.delete();
    for (int k = 0; k < 4; k++) begin
      qm_outstanding[k] = 0;
      excess_pending[k] = 0;
      unowed_pending[k] = 0;
      unowed_taken[k] = 0;
    end
    for (int w = 0; w < WHEEL; w++) begin
      wheel[w].delete();
    end
    due_q.delete();
    manual_pairs.delete();
    rel_pending = 0;
  endfunction

  function automatic bit lane_drains(int lane);
    longint t;
    if (lane_hold[lane]) return 0;
    case (drain_mode)
      DRAIN_STALL: begin
        t = (next_edge - stall_start) % 800;
        return !(t >= 200 * lane && t < 200 * lane + 200);
      end
      DRAIN_RANDOM: return $urandom_range(0, 99) < drain_percent;
      default: return 1;
    endcase
  endfunction

  // drain one event per lane and return its credit
  function automatic void drive_credits();
    for (int k = 0; k < 4; k++) begin
      lane_credit[k] = 0;
      if (core_held) begin
        continue;
      end
      if (qm_outstanding[k] > 0 && lane_drains(k)) begin
        qm_outstanding[k]--;
        lane_credit[k] = 1;
      end else if (excess_pending[k] > 0) begin
        excess_pending[k]--;
        lane_credit[k] = 1;
        if (core_live && !core_waiting) begin
          model.counter[CNT_LANE_EXCESS + k]++;
        end
      end else if (unowed_pending[k] > 0) begin
        unowed_pending[k]--;
        unowed_taken[k]++;
        lane_credit[k] = 1;
      end
    end
  endfunction

  // take lane events into the model
  function automatic void take_lanes();
    string     error;
    bit [10:0] payload;
    int        delay;
    if (!core_live) return;
    for (int k = 0; k < 4; k++) begin
      if (lane_valid[k] !== 1'b1) continue;
      error = model.lane_event(k, lane_data[k], next_edge);
      if (error != "") begin
        fail(error);
      end
      qm_outstanding[k]++;
      if (qm_outstanding[k] > INITIAL_CREDIT + unowed_taken[k]) begin
        fail($sformatf("lane %0d sent beyond its credit: %0d events outstanding", k, qm_outstanding[k]));
      end
      payload = efu_words::lane_payload(lane_data[k]);
      delay = $urandom_range(rel_delay_min, rel_delay_max);
      wheel[(next_edge + delay) % WHEEL].push_back(payload);
    end
  endfunction

  // take frees into the model
  function automatic void take_frees();
    string error;
    if (!core_live) return;
    if (free0_valid === 1'b1) begin
      error = model.free_seen(free0_id);
      if (error != "") fail(error);
      free_edge[free0_id] = next_edge;
      payloads.give(free0_id);
    end
    if (free1_valid === 1'b1) begin
      error = model.free_seen(free1_id);
      if (error != "") fail(error);
      free_edge[free1_id] = next_edge;
      payloads.give(free1_id);
    end
  endfunction

  // present release pairs
  function automatic void drive_releases();
    int slot;
    int partner;
    slot = next_edge % WHEEL;
    while (wheel[slot].size() > 0) begin
      due_q.push_back(wheel[slot].pop_front());
    end
    if (!rel_pending && !core_held) begin
      if (manual_pairs.size() > 0) begin
        rel_pair = manual_pairs.pop_front();
        rel_pending = 1;
      end else if (rel_gate && due_q.size() > 0 && $urandom_range(0, 99) >= rel_bubble) begin
        rel_pair.valid0 = 1;
        rel_pair.id0 = due_q.pop_front();
        rel_pair.valid1 = 0;
        rel_pair.id1 = $urandom;
        partner = -1;
        if (due_q.size() > 0 && $urandom_range(0, 99) >= rel_single) begin
          if (rel_same_bank) begin
            foreach (due_q[i]) begin
              if (due_q[i][1:0] == rel_pair.id0[1:0]) begin
                partner = i;
                break;
              end
            end
          end else begin
            partner = 0;
          end
        end
        if (partner >= 0) begin
          rel_pair.valid1 = 1;
          rel_pair.id1 = due_q[partner];
          due_q.delete(partner);
        end

        // a single release goes on either half
        if (!rel_pair.valid1 && $urandom_range(0, 1) == 1) begin
          rel_pair.valid1 = 1;
          rel_pair.id1 = rel_pair.id0;
          rel_pair.valid0 = 0;
          rel_pair.id0 = $urandom;
        end
        rel_pending = 1;
      end
    end
    rel0_valid = rel_pending && rel_pair.valid0;
    rel0_id = rel_pair.id0;
    rel1_valid = rel_pending && rel_pair.valid1;
    rel1_id = rel_pair.id1;
    if (!rel_pending) begin
      rel0_id = $urandom;
      rel1_id = $urandom;
    end
    if (rel_pending && rel_ready === 1'b1 && rel_ready_up) begin
      if (rel_pair.valid0) begin
        model.release_payload(rel_pair.id0);
        release_edge_of[rel_pair.id0] = next_edge;
        releases_of[rel_pair.id0]++;
      end
      if (rel_pair.valid1) begin
        model.release_payload(rel_pair.id1);
        release_edge_of[rel_pair.id1] = next_edge;
        releases_of[rel_pair.id1]++;
      end
      releases_taken += rel_pair.valid0 + rel_pair.valid1;
      rel_pending = 0;
    end
  endfunction

  function automatic bit releases_idle();
    for (int w = 0; w < WHEEL; w++) begin
      if (wheel[w].size() > 0) return 0;
    end
    return due_q.size() == 0 && manual_pairs.size() == 0 && !rel_pending;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master

  // bus state of the master in reset (DIRECTORY 301)
  localparam bit [15:0] MASTER_RESET_ADDR = 16'h14B4;
  localparam bit [31:0] MASTER_RESET_DATA = 32'h7E00_0000;
  localparam bit [3:0]  MASTER_RESET_STRB = 4'b1111;

  typedef struct {
    int        id;
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    bit        apply;
    bit        check;
  } axi_request_t;

  typedef struct {
    bit        done;
    bit        dropped;
    bit [1:0]  resp;
    bit [31:0] data;
    longint    address_edge;
    longint    issue_edge;
    longint    response_edge;
    bit [15:0] seq_low;
    int        seq_low_events;
  } axi_result_t;

  axi_request_t write_q [$];
  axi_request_t read_q [$];
  axi_result_t  results [int];
  bit           axi_finished [1024];
  int           axi_next_id;
  longint       write_since;
  longint       read_since;
  bit           axi_random;
  bit           write_active;
  bit           read_active;
  axi_request_t write_req;
  axi_request_t read_req;
  bit           aw_done;
  bit           w_done;
  bit           ar_done;
  int           aw_wait;
  int           w_wait;
  int           ar_wait;
  bit           prev_bvalid;
  bit           prev_b_taken;
  bit [1:0]     prev_bresp;
  bit           prev_rvalid;
  bit           prev_r_taken;
  bit [1:0]     prev_rresp;
  bit [31:0]    prev_rdata;
  bit           master_outside_reset;

  function automatic bit core_up();
    return core_live && !core_waiting && !core_held;
  endfunction

  function automatic bit is_sequence(bit [15:0] addr);
    return addr >= ADDR_SEQUENCE && addr < ADDR_COUNT;
  endfunction

  function automatic bit [10:0] sequence_queue(bit [15:0] addr);
    return (addr - ADDR_SEQUENCE) >> 2;
  endfunction

  // end accesses without an answer, every one or only those the slave took
  function automatic void drop_axi_accesses(bit taken_only);
    if (write_active && (!taken_only || aw_done && w_done)) begin
      results[write_req.id].dropped = 1;
      axi_finished[write_req.id % 1024] = 1;
      if (is_sequence(write_req.addr) && aw_done && w_done) begin
        model.sequence_answered(sequence_queue(write_req.addr), 0, 0);
      end
      write_active = 0;
    end
    if (read_active && (!taken_only || ar_done)) begin
      results[read_req.id].dropped = 1;
      axi_finished[read_req.id % 1024] = 1;
      read_active = 0;
    end
  endfunction

  // drop the transactions in flight, as the AXI reset does
  function automatic void restart_axi_master();
    drop_axi_accesses(0);
    prev_bvalid = 0;
    prev_rvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;

    // move the bus to its reset state with the valids
    s_axi_awaddr = MASTER_RESET_ADDR;
    s_axi_wdata = MASTER_RESET_DATA;
    s_axi_wstrb = MASTER_RESET_STRB;
    s_axi_araddr = MASTER_RESET_ADDR;
  endfunction

  // one step of the master, before an axi_clk edge
  function automatic void axi_step();
    bit b_taken;
    bit r_taken;
    bit expect_okay;

    if (axi_held && !master_outside_reset) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      return;
    end

    // responses hold until taken
    if (s_axi_bvalid === 1'b1) begin
      if (!(write_active && aw_done && w_done)) begin
        fail("bvalid without a write in flight");
      end
      if (prev_bvalid && !prev_b_taken && s_axi_bresp != prev_bresp) begin
        fail("bresp changed while bvalid waited");
      end
    end else if (prev_bvalid && !prev_b_taken) begin
      fail("bvalid fell before bready");
    end
    if (s_axi_rvalid === 1'b1) begin
      if (!(read_active && ar_done)) begin
        fail("rvalid without a read in flight");
      end
      if (prev_rvalid && !prev_r_taken && (s_axi_rresp != prev_rresp || s_axi_rdata != prev_rdata)) begin
        fail("rresp or rdata changed while rvalid waited");
      end
    end else if (prev_rvalid && !prev_r_taken) begin
      fail("rvalid fell before rready");
    end

    // start waiting requests
    if (!write_active && write_q.size() > 0) begin
      write_req = write_q.pop_front();
      write_active = 1;
      aw_done = 0;
      w_done = 0;
      aw_wait = axi_random ? $urandom_range(0, 2) : 0;
      w_wait = axi_random ? $urandom_range(0, 2) : 0;
      results[write_req.id] = '{default: 0};
      write_since = next_edge;
    end
    if (!read_active && read_q.size() > 0) begin
      read_req = read_q.pop_front();
      read_active = 1;
      ar_done = 0;
      ar_wait = axi_random ? $urandom_range(0, 2) : 0;
      results[read_req.id] = '{default: 0};
      read_since = next_edge;
    end

    // drive the channels
    s_axi_awvalid = write_active && !aw_done && aw_wait == 0;
    s_axi_awaddr = write_active && !aw_done ? write_req.addr : 16'($urandom);
    s_axi_awprot = $urandom;
    s_axi_wvalid = write_active && !w_done && w_wait == 0;
    s_axi_wdata = write_active && !w_done ? write_req.data : $urandom;
    s_axi_wstrb = write_active && !w_done ? write_req.strb : 4'($urandom);
    s_axi_arvalid = read_active && !ar_done && ar_wait == 0;
    s_axi_araddr = read_active && !ar_done ? read_req.addr : 16'($urandom);
    s_axi_arprot = $urandom;
    s_axi_bready = axi_random ? ($urandom_range(0, 99) < 60) : 1'b1;
    s_axi_rready = axi_random ? ($urandom_range(0, 99) < 60) : 1'b1;

    // handshakes at the coming edge
    b_taken = s_axi_bvalid === 1'b1 && s_axi_bready && write_active && aw_done && w_done;
    r_taken = s_axi_rvalid === 1'b1 && s_axi_rready && read_active && ar_done;
    prev_bvalid = s_axi_bvalid === 1'b1;
    prev_b_taken = b_taken;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid === 1'b1;
    prev_r_taken = r_taken;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;
    if (b_taken) begin
      results[write_req.id].done = 1;
      results[write_req.id].resp = s_axi_bresp;
      results[write_req.id].response_edge = next_edge;
      if (is_sequence(write_req.addr)) begin
        model.sequence_answered(sequence_queue(write_req.addr), s_axi_bresp == RESP_OKAY, next_edge + 2);
      end
      expect_okay = model.predict_write(write_req.addr, write_req.data, write_req.strb, core_up()) == RESP_OKAY;
      if (write_req.check && s_axi_bresp != (expect_okay ? RESP_OKAY : RESP_SLVERR)) begin
        fail($sformatf("write of %h to %h (strobe %b) answered %0d, expected %0d", write_req.data, write_req.addr,
                       write_req.strb, s_axi_bresp, expect_okay ? RESP_OKAY : RESP_SLVERR));
      end
      if (write_req.apply && expect_okay && s_axi_bresp == RESP_OKAY) begin
        model.apply_write(write_req.addr, write_req.data);
      end
      axi_finished[write_req.id % 1024] = 1;
      write_active = 0;
    end
    if (r_taken) begin
      results[read_req.id].done = 1;
      results[read_req.id].resp = s_axi_rresp;
      results[read_req.id].data = s_axi_rdata;
      results[read_req.id].response_edge = next_edge;
      if (read_req.check) begin
        check_read_data(read_req.addr, s_axi_rresp, s_axi_rdata);
      end
      axi_finished[read_req.id % 1024] = 1;
      read_active = 0;
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_done = 1;
      results[write_req.id].address_edge = next_edge;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_done = 1;
    end
    if (write_active && aw_done && w_done && results[write_req.id].issue_edge == 0) begin
      results[write_req.id].issue_edge = next_edge;
      if (is_sequence(write_req.addr) && write_req.strb == 4'hF && core_live && !core_waiting) begin
        model.sequence_written(sequence_queue(write_req.addr), write_req.data[15:0]);
      end
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_done = 1;
      results[read_req.id].address_edge = next_edge;
      if (is_sequence(read_req.addr)) begin
        // a write answered before this read has taken its slot already
        results[read_req.id].seq_low = model.seq_alt_valid[sequence_queue(read_req.addr)]
                                     ? model.seq_alt[sequence_queue(read_req.addr)]
                                     : model.seq_next[sequence_queue(read_req.addr)];
        results[read_req.id].seq_low_events = model.seq_events[sequence_queue(read_req.addr)];
      end
    end
    if (aw_wait > 0) aw_wait--;
    if (w_wait > 0) w_wait--;
    if (ar_wait > 0) ar_wait--;

    // no access waits for ever
    if (write_active && next_edge - write_since > AXI_TIMEOUT) begin
      fail($sformatf("write to %h got no response in %0d cycles", write_req.addr, AXI_TIMEOUT));
      results[write_req.id].dropped = 1;
      axi_finished[write_req.id % 1024] = 1;
      write_active = 0;
    end
    if (read_active && next_edge - read_since > AXI_TIMEOUT) begin
      fail($sformatf("read of %h got no response in %0d cycles", read_req.addr, AXI_TIMEOUT));
      results[read_req.id].dropped = 1;
      axi_finished[read_req.id % 1024] = 1;
      read_active = 0;
    end
  endfunction

  // compare read data with the model
  function automatic void check_read_data(bit [15:0] addr, bit [1:0] resp, bit [31:0] value);
    bit [1:0]  expected_resp;
    bit [31:0] data;
    bit [31:0] mask;
    model.predict_read(addr, core_up(), expected_resp, data, mask);
    if (resp != expected_resp) begin
      fail($sformatf("read of %h answered %0d, expected %0d", addr, resp, expected_resp));
    end else if (((value ^ data) & mask) != 0) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", addr, value, data, mask));
    end
  endfunction

  // ------------------------------------------------------------------
  // cycle engine, between edges

  always @(negedge core_clk) begin
    if (!engine_on) begin
      // nothing to drive before the run has set itself up
    end else begin
      engine_step();
    end
  end

  function automatic void engine_step();
    cycle++;
    next_edge = cycle + 1;
    axi_tick = next_edge % 2 == 1;
    apply_resets();
    check_reset_windows();
    take_frees();
    drive_credits();
    take_lanes();
    drive_releases();
    drive_enqueue();
    if (axi_tick) begin
      axi_step();
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // return when the next engine step comes before an axi_clk edge
  task automatic align_axi();
    do begin
      @(posedge core_clk);
    end while (cycle % 2 == 0);
  endtask

  function automatic int axi_post(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strb, bit apply, bit check = 0);
    axi_request_t request;
    axi_next_id++;
    request.id = axi_next_id;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.apply = apply;
    request.check = check;
    axi_finished[axi_next_id % 1024] = 0;
    if (write) begin
      write_q.push_back(request);
    end else begin
      read_q.push_back(request);
    end
    return axi_next_id;
  endfunction

  // the engine times out every access, so this wait always ends
  task automatic axi_wait(int id, output axi_result_t result);
    wait (axi_finished[id % 1024]);
    result = results[id];
    results.delete(id);
  endtask

  task automatic axi_read(bit [15:0] addr, output axi_result_t result);
    axi_wait(axi_post(0, addr, 0, 0, 0), result);
  endtask

  task automatic axi_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb, output axi_result_t result);
    axi_wait(axi_post(1, addr, data, strb, 1), result);
  endtask

  // read and compare with the model
  task automatic expect_read(bit [15:0] addr);
    axi_result_t result;
    axi_wait(axi_post(0, addr, 0, 0, 0, 1), result);
  endtask

  // write and compare the response with the model
  task automatic check_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_result_t result;
    axi_wait(axi_post(1, addr, data, strb, 1, 1), result);
  endtask

  // wait for the end of a core reset and its sweep
  task automatic wait_ready(string what);
    longint start;
    start = cycle;
    while (core_waiting || core_held) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: core never left reset", what));
        return;
      end
    end
  endtask

  // poll STATUS until the core reports ready
  task automatic wait_core_ready();
    axi_result_t result;
    longint      start;
    start = cycle;
    forever begin
      axi_read(ADDR_STATUS, result);
      if (result.done && result.resp == RESP_OKAY && result.data[0]) break;
      if (result.done && result.resp != RESP_OKAY) begin
        fail($sformatf("STATUS answered %0d", result.resp));
      end
      if (cycle - start > 1000) begin
        fail("STATUS never showed CORE_READY");
        break;
      end
      wait_cycles(4);
    end
  endtask

  // check the sweep that just ended
  task automatic check_sweep(int expected);
    if (sweep_measured < expected || sweep_measured > expected + SWEEP_SLACK) begin
      fail($sformatf("sweep took %0d edges from the end of reset to ev_ready, expected %0d to %0d",
                     sweep_measured, expected, expected + SWEEP_SLACK));
    end
  endtask

  // power-on: both resets low together for their joint minimum
  task automatic power_on();
    $display("[%0d] power-on reset", cycle);
    wait_cycles(16);
    core_reset_hold = 0;
    axi_reset_hold = 0;
    wait_ready("power-on");
    check_sweep(256);
    wait_core_ready();
  endtask

  // run the pool and every stream dry, then compare
  task automatic quiesce(string where, int limit = 20000);
    longint start;
    string  error;
    start = cycle;
    gen_remaining = 0;
    lane_hold = 0;
    rel_gate = 1;
    forever begin
      @(posedge core_clk);
      if (send_q.size() == 0 && !ev_pending && payloads.all_home()
          && releases_idle() && model.events_owed() == 0) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: block did not drain (%0d payloads out, %0d events owed, %0d releases due)",
                       where, payloads.out(), model.events_owed(), due_q.size()));
        break;
      end
    end
    wait_cycles(16);
    error = model.idle_check();
    if (error != "") begin
      fail($sformatf("%s: %s", where, error));
    end
    $display("[%0d] %s drained, %0d enqueues accepted so far", cycle, where, accepted_total);
  endtask

  // every run ends with every payload home and every stream matched
  task automatic final_check();
    string error;
    if (!payloads.all_home()) begin
      fail($sformatf("run ended with %0d payloads never freed", payloads.out()));
    end
    error = model.idle_check();
    if (error != "") begin
      fail($sformatf("run ended with %s", error));
    end
  endtask

  // read every counter and STATUS at rest
  task automatic check_counters(string where);
    axi_result_t result;
    $display("[%0d] %s: checking counters", cycle, where);
    for (int a = 'h10; a <= 'h28; a += 4) begin
      expect_read(a[15:0]);
    end
    for (int a = 'h30; a <= 'h4C; a += 4) begin
      expect_read(a[15:0]);
    end
    axi_read(ADDR_STATUS, result);
    if (result.resp != RESP_OKAY || result.data != 32'h7) begin
      fail($sformatf("%s: STATUS at rest %h (%0d), expected 7", where, result.data, result.resp));
    end
  endtask

  // ------------------------------------------------------------------
  // table set-up

  task automatic write_row(int row, bit [7:0][10:0] qid, bit [8:0] next, bit last);
    bit [127:0] word;
    word = efu_words::list_row_word(qid, next, last);
    word[127:98] = $urandom;
    for (int w = 0; w < 4; w++) begin
      check_write(ADDR_LIST + 16'(16 * row + 4 * w), word[32*w +: 32]);
    end
  endtask

  task automatic write_directory(int group, bit valid, int head, int count);
    bit [31:0] entry;
    entry = efu_words::directory_entry(valid, head[8:0], count[12:0]);
    entry[30:25] = $urandom;
    entry[15:13] = $urandom;
    check_write(ADDR_DIRECTORY + 16'(4 * group), entry);
  endtask

  // write a group's rows from head on; loop sends the last row back to the head
  task automatic write_group(int group, int head, bit [10:0] queues [$], int count = -1, bit loop = 0);
    int rows;
    bit [7:0][10:0] entry;
    rows = (queues.size() + 7) / 8;
    for (int r = 0; r < rows; r++) begin
      for (int e = 0; e < 8; e++) begin
        entry[e] = 8 * r + e < queues.size() ? queues[8 * r + e] : 11'($urandom);
      end
      if (r == rows - 1) begin
        write_row(head + r, entry, loop ? head[8:0] : 9'($urandom), !loop);
      end else begin
        write_row(head + r, entry, 9'(head + r + 1), 0);
      end
    end
    write_directory(group, 1, head, count < 0 ? queues.size() : count);
  endtask

  // 32 queues, eight on each lane, sorted by lane or shuffled across rows
  function automatic void group32(bit shuffled, ref bit [10:0] queues [$]);
    bit [10:0] picked;
    queues.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 8; i++) begin
        picked = {9'($urandom_range(0, 63) + 64 * i), 2'(lane)};
        queues.push_back(picked);
      end
    end
    if (shuffled) begin
      queues.shuffle();
    end
  endfunction

  // ------------------------------------------------------------------
  // run helpers

  function automatic bit [10:0] payload_now();
    bit [10:0] payload;
    if (!payloads.take(4'hF, payload)) begin
      fail("payload pool is empty");
    end
    return payload;
  endfunction

  // wait until a labelled enqueue has sent every event
  task automatic wait_done(int label, string what, int limit = 8000);
    longint start;
    start = cycle;
    while (!(serial_of.exists(label) && model.done_edge.exists(serial_of[label]))) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: enqueue %0d not sent in %0d cycles", what, label, limit));
        return;
      end
    end
  endtask

  function automatic longint done_at(int label);
    return model.done_edge[serial_of[label]];
  endfunction

  // wait until every word is taken and every expected event is seen
  task automatic wait_sent(string what, int limit = 20000);
    longint start;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (gen_remaining == 0 && send_q.size() == 0 && !ev_pending && model.events_owed() == 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d events still owed after %0d cycles", what, model.events_owed(), limit));
        break;
      end
    end
  endtask

  task automatic wait_generated(string what, int limit = 40000);
    longint start;
    start = cycle;
    while (gen_remaining != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: generator still has %0d words after %0d cycles", what, gen_remaining, limit));
        gen_remaining = 0;
      end
    end
  endtask

  // default traffic settings
  task automatic traffic_defaults();
    gen_unicast = 1;
    gen_vector = 0;
    gen_multicast = 0;
    gen_reserved = 0;
    gen_bubble = 0;
    gen_hot = 0;
    gen_lanes = 4'hF;
    gen_banks = 4'hF;
    drain_mode = DRAIN_FREE;
    lane_hold = 0;
    rel_gate = 1;
    rel_same_bank = 0;
    rel_bubble = 0;
    rel_single = 0;
    rel_delay_min = 1;
    rel_delay_max = 16;
  endtask

  // enqueues accepted over a window of back-to-back unicasts
  task automatic measure_rate(int window, output real rate);
    longint accepted_before;
    longint start;
    accepted_before = accepted_total;
    gen_remaining = -1;
    start = cycle;
    while (accepted_total == accepted_before) begin
      @(posedge core_clk);
      if (cycle - start > 1000) begin
        fail("no enqueue accepted");
        break;
      end
    end
    accepted_before = accepted_total;
    wait_cycles(window);
    rate = real'(accepted_total - accepted_before) / real'(window);
    gen_remaining = 0;
  endtask

  // cycles per multicast, back to back, in steady state
  task automatic measure_multicast(bit [8:0] group, int label_base, output real cycles);
    int burst;
    int skip;
    burst = 48;
    skip = 16;
    for (int i = 0; i < burst; i++) begin
      send(efu_words::multicast_word(group, payload_now()), label_base + i);
    end
    wait_done(label_base + burst - 1, "multicast burst");
    cycles = real'(done_at(label_base + burst - 1) - done_at(label_base + skip - 1)) / real'(burst - skip);
    $display("[%0d] group %0d: %0.2f cycles per multicast", cycle, group, cycles);
    quiesce("multicast burst");
  endtask

  // small groups for mixed traffic, rows from first_row on
  task automatic small_groups(int first_group, int first_row, ref bit [8:0] groups [$]);
    int sizes [10] = '{1, 3, 8, 9, 17, 24, 2, 16, 40, 100};
    bit [10:0] queues [$];
    int row;
    row = first_row;
    for (int i = 0; i < 10; i++) begin
      queues.delete();
      for (int j = 0; j < sizes[i]; j++) begin
        queues.push_back(pick_queue());
      end
      write_group(first_group + i, row, queues);
      groups.push_back(9'(first_group + i));
      row += (sizes[i] + 7) / 8;
    end
  endtask

  // ------------------------------------------------------------------
  // sustained workload

  task automatic run_workload();
    bit [10:0] queues [$];
    bit [8:0]  groups [$];
    real       rate;
    real       sorted_cycles;
    real       random_cycles;
    real       worst;
    int        latency;
    int        latency_max;

    // groups of 32 queues, eight per lane
    group32(0, queues);
    write_group(10, 0, queues);
    group32(1, queues);
    write_group(11, 400, queues);
    small_groups(20, 8, groups);

    // uncontended unicast latency
    traffic_defaults();
    latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      send(efu_words::unicast_word(efu_words::queue_on_lane(i % 4), payload_now()), 100 + i);
      wait_done(100 + i, "latency probe");
      latency = done_at(100 + i) - label_edge[100 + i];
      if (latency > latency_max) latency_max = latency;
      if (latency != UNICAST_LATENCY) begin
        fail($sformatf("uncontended unicast on lane %0d took %0d cycles, the interface gives %0d", i % 4, latency, UNICAST_LATENCY));
      end
      wait_cycles(24);
    end
    $display("FIGURE unicast_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_BOUND) begin
      fail($sformatf("uncontended unicast took %0d cycles, bound %0d", latency_max, LATENCY_BOUND));
    end
    quiesce("latency probes");

    // back-to-back unicasts, payloads reused after their free
    $display("[%0d] enqueue rate over 4000 cycles", cycle);
    measure_rate(4000, rate);
    $display("FIGURE enqueue_rate %0.3f", rate);
    if (rate < 1.0) begin
      fail($sformatf("enqueue rate %0.3f below one per cycle", rate));
    end
    quiesce("enqueue rate");

    // 32-destination multicasts, sorted and random rows
    measure_multicast(10, 200, sorted_cycles);
    measure_multicast(11, 300, random_cycles);
    worst = sorted_cycles > random_cycles ? sorted_cycles : random_cycles;
    $display("FIGURE multicast32_cycles %0.2f", worst);
    if (worst > 8.0) begin
      fail($sformatf("32-destination multicast took %0.2f cycles, bound 8", worst));
    end

    // mixed traffic
    $display("[%0d] mixed traffic", cycle);
    gen_groups = groups;
    gen_groups.push_back(10);
    gen_groups.push_back(11);
    gen_unicast = 40;
    gen_vector = 30;
    gen_multicast = 30;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 90;
    rel_delay_max = 32;
    gen_remaining = 1500;
    wait_generated("mixed traffic");
    quiesce("mixed traffic");
    check_counters("workload");
  endtask

  // ------------------------------------------------------------------
  // multicast enqueue rates

  // enqueues accepted per cycle over a window, once the block is in steady state
  task automatic measure_steady_rate(string what, int window, output real rate);
    longint accepted_before;
    gen_remaining = -1;
    wait_cycles(300);
    accepted_before = accepted_total;
    wait_cycles(window);
    rate = real'(accepted_total - accepted_before) / real'(window);
    gen_remaining = 0;
    $display("[%0d] %s: %0.3f enqueues per cycle", cycle, what, rate);
    quiesce(what);
  endtask

  // queues spread evenly over the lanes
  function automatic void spread_queues(int count, ref bit [10:0] queues [$]);
    queues.delete();
    for (int i = 0; i < count; i++) begin
      queues.push_back(efu_words::queue_on_lane(i % 4));
    end
  endfunction

  // A fan-out-0 multicast takes no window row, so a unicast behind it has the
  // same latency beside a window with one row free as at an idle block.
  task automatic check_fanout0_row(int held_words);
    int latency [2];
    for (int round = 0; round < 2; round++) begin
      traffic_defaults();
      if (round == 1) begin
        lane_hold = 4'b0001;
        for (int i = 0; i < held_words; i++) begin
          send(efu_words::unicast_word(efu_words::queue_on_lane(0), payload_now()));
        end
        wait_cycles(200);
      end
      send(efu_words::multicast_word(69, payload_now()));
      send(efu_words::unicast_word(efu_words::queue_on_lane(1), payload_now()), 530 + round);
      wait_done(530 + round, "unicast behind fan-out 0");
      latency[round] = done_at(530 + round) - label_edge[530 + round];
      quiesce("unicast behind fan-out 0");
    end
    $display("[%0d] unicast behind fan-out 0: %0d cycles at an idle block, %0d beside a window with one row free",
             cycle, latency[0], latency[1]);
    if (latency[1] != latency[0]) begin
      fail($sformatf("unicast behind fan-out 0 took %0d cycles beside a window with one row free, %0d at an idle block",
                     latency[1], latency[0]));
    end
  endtask

  task automatic run_multicast_rate();
    bit [10:0]      queues [$];
    bit [7:0][10:0] entry;
    int             sizes [4] = '{2, 4, 8, 16};
    int             row;
    real            rate;
    real            bound;
    longint         edge_of [4];

    // group 63: one queue on lane 0, in a head row marked last
    for (int e = 0; e < 8; e++) entry[e] = 11'($urandom);
    entry[0] = efu_words::queue_on_lane(0);
    write_row(0, entry, 9'($urandom), 1);
    write_directory(63, 1, 0, 1);

    // groups 64 to 67: 2, 4, 8 and 16 queues over all lanes
    row = 1;
    for (int i = 0; i < 4; i++) begin
      spread_queues(sizes[i], queues);
      write_group(64 + i, row, queues);
      row += (sizes[i] + 7) / 8;
    end

    // group 68 invalid, group 69 valid with count 0
    write_directory(68, 0, 0, 1);
    write_directory(69, 1, 0, 0);

    // fan-out 0 at an idle block
    traffic_defaults();
    for (int i = 0; i < 3; i++) begin
      bit [10:0]  payload;
      bit [255:0] word;
      longint     latency;
      string      what;
      payload = payload_now();
      case (i)
        0: begin word = efu_words::group_word(KIND_RESERVED, 9'($urandom), payload, 8'($urandom)); what = "reserved kind"; end
        1: begin word = efu_words::multicast_word(68, payload); what = "invalid group"; end
        default: begin word = efu_words::multicast_word(69, payload); what = "count 0"; end
      endcase
      send(word, 520 + i);
      wait_cycles(40);
      latency = free_edge[payload] - label_edge[520 + i];
      $display("[%0d] fan-out 0 (%s) freed its payload %0d cycles after the enqueue", cycle, what, latency);
      if (latency <= 0 || latency > FANOUT0_FREE_BOUND) begin
        fail($sformatf("fan-out 0 freed its payload %0d cycles after the enqueue, bound %0d", latency, FANOUT0_FREE_BOUND));
      end
    end
    quiesce("fan-out 0");

    // lane 0 held: its credits out, its staging full and all window rows but one
    check_fanout0_row(INITIAL_CREDIT + STAGE_DEPTH + WINDOW_ROWS - 1);

    // back-to-back one-queue multicasts at an idle block
    traffic_defaults();
    rel_delay_max = 1;
    for (int i = 0; i < 4; i++) begin
      send(efu_words::multicast_word(63, payload_now()), 500 + i);
    end
    for (int i = 0; i < 4; i++) begin
      wait_done(500 + i, "one-queue multicasts");
      edge_of[i] = done_at(500 + i);
    end
    for (int i = 1; i < 4; i++) begin
      if (edge_of[i] - edge_of[i - 1] != 1) begin
        fail($sformatf("one-queue multicasts %0d and %0d left lane 0 %0d cycles apart, expected 1",
                       i - 1, i, edge_of[i] - edge_of[i - 1]));
      end
    end
    quiesce("one-queue multicasts");

    // back-to-back multicasts to one group, credits and releases at once
    for (int i = 0; i < 7; i++) begin
      bit [8:0] group;
      string    what;
      traffic_defaults();
      rel_delay_max = 1;
      gen_unicast = 0;
      gen_multicast = 1;
      case (i)
        0: begin group = 63; what = "one-queue multicasts"; bound = 1.0; end
        1: begin group = 64; what = "two-queue multicasts"; bound = 1.0; end
        2: begin group = 65; what = "four-queue multicasts"; bound = 0.5; end
        3: begin group = 66; what = "eight-queue multicasts"; bound = 0.0; end
        4: begin group = 67; what = "sixteen-queue multicasts"; bound = 0.0; end
        5: begin group = 68; what = "multicasts to an invalid group"; bound = 1.0; end
        default: begin group = 69; what = "multicasts to a group of count 0"; bound = 1.0; end
      endcase
      gen_groups = '{group};
      measure_steady_rate(what, 1000, rate);
      if (rate < bound) begin
        fail($sformatf("%s taken at %0.3f per cycle, expected at least %0.3f", what, rate, bound));
      end
    end

    // one-queue multicasts mixed with unicasts
    traffic_defaults();
    rel_delay_max = 1;
    gen_unicast = 1;
    gen_multicast = 1;
    gen_groups = '{63};
    measure_steady_rate("one-queue multicasts among unicasts", 1000, rate);
    $display("FIGURE multicast_mix_rate %0.3f", rate);
    if (rate < 1.0) begin
      fail($sformatf("one-queue multicasts among unicasts taken at %0.3f per cycle, expected 1", rate));
    end
    check_counters("multicast_rate");
  endtask

  // ------------------------------------------------------------------
  // credit-stall pattern

  task automatic run_credit_stall();
    real    rate;
    longint accepted_before;
    longint held;
    traffic_defaults();

    // with every lane stopped the FIFO still takes its 128 words
    $display("[%0d] all lanes stopped", cycle);
    lane_hold = 4'hF;
    accepted_before = accepted_total;
    gen_remaining = -1;
    wait_cycles(600);
    held = accepted_total - accepted_before;
    wait_cycles(100);
    $display("[%0d] %0d enqueues taken with every lane stopped", cycle, held);
    if (held < 128 + INITIAL_CREDIT || accepted_total != accepted_before + held) begin
      fail($sformatf("%0d enqueues taken with every lane stopped, then %0d more", held, accepted_total - accepted_before - held));
    end
    gen_remaining = 0;
    quiesce("all lanes stopped");

    $display("[%0d] credit-stall pattern over 4000 cycles", cycle);
    drain_mode = DRAIN_STALL;
    stall_start = cycle + 2;
    measure_rate(4000, rate);
    $display("FIGURE stall_enqueue_rate %0.3f", rate);
    drain_mode = DRAIN_FREE;
    quiesce("credit stall");

    // A lane stopped alone must back up its credit, its staging, the window,
    // expansion's queue and the FIFO before ev_ready falls.
    for (int lane = 0; lane < 4; lane++) begin
      lane_hold = 4'b0001 << lane;
      gen_lanes = 4'b0001 << lane;
      accepted_before = accepted_total;
      gen_remaining = -1;
      wait_cycles(500);
      held = accepted_total - accepted_before;
      gen_remaining = 0;
      $display("[%0d] %0d enqueues taken with lane %0d stopped", cycle, held, lane);
      if (held < 128 + INITIAL_CREDIT + STAGE_DEPTH + WINDOW_ROWS + QUEUED_WORDS) begin
        fail($sformatf("only %0d enqueues taken with lane %0d stopped, expected at least %0d", held, lane,
                       128 + INITIAL_CREDIT + STAGE_DEPTH + WINDOW_ROWS + QUEUED_WORDS));
      end
      lane_hold = 0;
      quiesce("one lane stopped");
    end
    gen_lanes = 4'hF;

    // hold each lane to its credit limit
    for (int lane = 0; lane < 4; lane++) begin
      check_credit_limit(lane);
    end

    check_counters("credit stall");
  endtask

  // Pulses that the queue manager does not owe are ignored and counted at a
  // full counter, and taken as genuine while credits are out. The latter
  // then overflow when the queue manager returns every event.
  task automatic check_credit_limit(int lane);
    int idle_pulses;
    int unowed;
    idle_pulses = lane + 2;
    unowed = 3;

    // pulse a full counter
    $display("[%0d] lane %0d: %0d pulses at a full counter", cycle, lane, idle_pulses);
    excess_pending[lane] = idle_pulses;
    wait_cycles(idle_pulses + 8);

    // send with no credit returned
    lane_hold = 4'b0001 << lane;
    for (int i = 0; i < INITIAL_CREDIT + unowed; i++) begin
      send(efu_words::unicast_word(efu_words::queue_on_lane(lane), payload_now()));
    end
    wait_cycles(200);
    $display("[%0d] lane %0d: %0d events sent on the initial credit", cycle, lane, qm_outstanding[lane]);
    if (qm_outstanding[lane] != INITIAL_CREDIT) begin
      fail($sformatf("lane %0d sent %0d events on its initial credit of %0d", lane, qm_outstanding[lane], INITIAL_CREDIT));
    end

    // pulse while every credit is out
    unowed_pending[lane] = unowed;
    wait_cycles(100);
    $display("[%0d] lane %0d: %0d events sent after %0d pulses not owed", cycle, lane, qm_outstanding[lane], unowed);
    if (qm_outstanding[lane] != INITIAL_CREDIT + unowed) begin
      fail($sformatf("lane %0d sent %0d events on %0d credits", lane, qm_outstanding[lane], INITIAL_CREDIT + unowed));
    end

    // return every event
    quiesce("credit limit");
    model.counter[CNT_LANE_EXCESS + lane] += unowed_taken[lane];
    unowed_taken[lane] = 0;
  endtask

  // ------------------------------------------------------------------
  // mixed traffic with random credits and releases

  task automatic run_traffic();
    bit [10:0] queues [$];
    bit [8:0]  groups [$];

    traffic_defaults();
    for (int i = 0; i < 16; i++) begin
      hot_queues.push_back(efu_words::queue_on_lane(i % 4));
    end
    group32(0, queues);
    write_group(10, 0, queues);
    group32(1, queues);
    write_group(11, 300, queues);

    // the small groups cross from the first list macro into the second
    small_groups(20, 250, groups);

    // unicasts and vectors sharing lanes
    $display("[%0d] unicasts and vectors", cycle);
    gen_unicast = 50;
    gen_vector = 50;
    gen_hot = 60;
    gen_bubble = 10;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 80;
    rel_bubble = 20;
    rel_single = 30;
    rel_delay_max = 40;
    gen_remaining = 1500;
    wait_generated("unicasts and vectors");
    quiesce("unicasts and vectors");

    // multicasts in sorted and random row orders among other traffic
    $display("[%0d] multicasts", cycle);
    gen_groups = groups;
    gen_groups.push_back(10);
    gen_groups.push_back(11);
    gen_unicast = 20;
    gen_vector = 20;
    gen_multicast = 60;
    drain_percent = 95;
    gen_remaining = 800;
    wait_generated("multicasts");
    quiesce("multicasts");

    // slow lanes keep the expansion window full
    $display("[%0d] window full", cycle);
    gen_unicast = 40;
    gen_vector = 10;
    gen_multicast = 50;
    drain_percent = 35;
    gen_remaining = 1200;
    wait_generated("window full");
    quiesce("window full");
    drain_percent = 95;

    // every kind, with lanes held in turn
    $display("[%0d] every kind with lanes held", cycle);
    gen_unicast = 40;
    gen_vector = 30;
    gen_multicast = 27;
    gen_reserved = 3;
    gen_bubble = 5;
    rel_delay_max = 120;
    gen_remaining = 1500;
    while (gen_remaining != 0) begin
      wait_cycles(40);
      lane_hold = 4'b0001 << $urandom_range(0, 3);
      if ($urandom_range(0, 2) == 0) lane_hold = 0;
    end
    lane_hold = 0;
    quiesce("every kind");
    check_counters("traffic");

    // sequence numbers and counts at rest
    foreach (hot_queues[i]) begin
      expect_read(ADDR_SEQUENCE + 16'(4 * hot_queues[i]));
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(ADDR_COUNT + 16'(4 * $urandom_range(0, PAYLOADS - 1)));
    end
  endtask

  // ------------------------------------------------------------------
  // error cases

  task automatic run_errors();
    bit [10:0]      queues [$];
    bit [7:0][10:0] entry;
    bit [10:0]      payload;
    bit [10:0]      spare;
    bit [3:0][10:0] slots;
    int             received;
    string          error;
    longint         start;

    traffic_defaults();

    // reserved kind among unicasts
    $display("[%0d] reserved kind", cycle);
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 1) begin
        send(efu_words::group_word(KIND_RESERVED, 9'($urandom), payload_now(), 8'($urandom)));
      end else begin
        send(efu_words::unicast_word(efu_words::queue_on_lane($urandom_range(0, 3)), payload_now()));
      end
    end
    quiesce("reserved kind");

    // release of a zero count, alone and twice in one pair
    $display("[%0d] count underflow", cycle);
    spare = payload_now();
    payloads.hold(spare);
    manual_pairs.push_back('{1, spare, 0, 0});
    manual_pairs.push_back('{1, spare, 1, spare});
    wait_cycles(40);
    payloads.unhold(spare);
    quiesce("underflow");

    // underflows back to back, in every bank
    for (int i = 0; i < 32; i++) begin
      manual_pairs.push_back('{1, 11'(i), 1, 11'(i + 1000)});
    end
    wait_cycles(80);
    quiesce("underflow burst");

    // group never written since power-on
    $display("[%0d] unwritten group", cycle);
    payload = payload_now();
    send(efu_words::multicast_word(300, payload), 1);
    wait_done(1, "unwritten group");
    start = cycle;
    while (payloads.owned[payload] == 0 && cycle - start < 40) @(posedge core_clk);
    if (!payloads.owned[payload]) fail("payload of an unwritten group not freed at once");
    quiesce("unwritten group");

    // valid group of count 0
    $display("[%0d] count 0", cycle);
    write_directory(301, 1, 10, 0);
    send(efu_words::multicast_word(301, payload_now()));
    quiesce("count 0");

    // looping list ends at the count
    $display("[%0d] looping list", cycle);
    queues.delete();
    for (int i = 0; i < 8; i++) queues.push_back(pick_queue());
    write_group(302, 500, queues, 20, 1);
    send(efu_words::multicast_word(302, payload_now()));
    send(efu_words::multicast_word(302, payload_now()));
    quiesce("looping list");

    // row marked last before the count
    $display("[%0d] row marked last early", cycle);
    for (int e = 0; e < 8; e++) entry[e] = pick_queue();
    write_row(21, entry, 22, 0);
    for (int e = 0; e < 8; e++) entry[e] = pick_queue();
    write_row(22, entry, 23, 1);
    for (int e = 0; e < 8; e++) entry[e] = pick_queue();
    write_row(23, entry, 21, 1);
    write_directory(303, 1, 21, 20);
    send(efu_words::multicast_word(303, payload_now()));
    send(efu_words::unicast_word(pick_queue(), payload_now()));
    quiesce("last early");

    // Short on its head row, so that the count set and the correction leave
    // together. Back-to-back shorts keep the correction path busy, and each
    // multicast behind must wait until its predecessor's correction is out.
    $display("[%0d] short head rows, multicasts behind them", cycle);
    for (int e = 0; e < 8; e++) entry[e] = pick_queue();
    write_row(26, entry, 27, 1);
    write_directory(309, 1, 26, 20);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) send(efu_words::multicast_word(309, payload_now()));
      send(efu_words::multicast_word(303, payload_now()));
      send(efu_words::unicast_word(pick_queue(), payload_now()));
    end
    quiesce("short head rows");

    // one full row, and a row and one
    queues.delete();
    for (int i = 0; i < 9; i++) queues.push_back(pick_queue());
    write_group(306, 24, queues);
    write_directory(307, 1, 24, 8);
    send(efu_words::multicast_word(306, payload_now()));
    send(efu_words::multicast_word(307, payload_now()));
    quiesce("row boundary");

    // vectors aimed at one queue
    $display("[%0d] vectors", cycle);
    for (int n = 1; n <= 4; n++) begin
      for (int i = 0; i < 4; i++) slots[i] = 11'd1029;
      send(efu_words::vector_word(slots, n, payload_now()));
    end
    quiesce("vectors");

    // list shortened during a walk of 4,096
    $display("[%0d] list shortened mid-walk", cycle);
    queues.delete();
    for (int i = 0; i < 32; i++) queues.push_back(pick_queue());
    write_group(304, 480, queues, 4096, 1);
    payload = payload_now();
    send(efu_words::group_word(KIND_MULTICAST, 304, payload, 8'hA5), 2, 1);
    start = cycle;
    while (model.wild[payload].received < 300 && cycle - start < 4000) @(posedge core_clk);
    for (int e = 0; e < 8; e++) entry[e] = queues[16 + e];
    write_row(482, entry, 483, 1);
    quiesce("list shortened");
    error = model.wild_close(payload, 1, received);
    if (error != "") fail(error);
    $display("[%0d] shortened walk sent %0d of 4096 events", cycle, received);

    // directory count rewritten during a walk
    $display("[%0d] count rewritten mid-walk", cycle);
    queues.delete();
    for (int i = 0; i < 32; i++) queues.push_back(pick_queue());
    write_group(305, 34, queues, 4096, 1);
    payload = payload_now();
    send(efu_words::group_word(KIND_MULTICAST, 305, payload, 8'h5A), 3, 1);
    start = cycle;
    while (model.wild[payload].received < 300 && cycle - start < 4000) @(posedge core_clk);
    write_directory(305, 1, 34, 100);
    quiesce("count rewritten");
    error = model.wild_close(payload, 0, received);
    if (error != "") fail(error);

    // sets to zero at full rate while held releases pour in, more freeing work than two slots
    $display("[%0d] fan-out 0 at full rate", cycle);
    write_directory(308, 1, 0, 0);
    rel_gate = 0;
    gen_remaining = 600;
    wait_sent("payloads for held releases");
    gen_groups = '{300, 301, 308};
    gen_unicast = 0;
    gen_vector = 0;
    gen_multicast = 60;
    gen_reserved = 40;
    rel_gate = 1;
    gen_remaining = 1500;
    wait_generated("fan-out 0 at full rate");
    quiesce("fan-out 0 at full rate");
    traffic_defaults();
    gen_groups.delete();

    // enqueue of a payload still counted, in every bank
    $display("[%0d] count set while nonzero", cycle);
    rel_gate = 0;
    for (int bank = 0; bank < 4; bank++) begin
      void'(payloads.take(4'b0001 << bank, payload));
      send(efu_words::unicast_word(efu_words::queue_on_lane(bank), payload));
      send(efu_words::unicast_word(efu_words::queue_on_lane(3 - bank), payload));
    end
    wait_sent("count set while nonzero");
    wait_cycles(8);
    rel_single = 100;
    rel_gate = 1;
    quiesce("count set while nonzero, every bank");
    rel_gate = 0;
    payload = payload_now();
    send(efu_words::unicast_word(efu_words::queue_on_lane(1), payload));
    send(efu_words::unicast_word(efu_words::queue_on_lane(2), payload));
    wait_sent("count set while nonzero");
    wait_cycles(8);
    rel_single = 100;
    rel_gate = 1;
    quiesce("count set while nonzero");
    rel_gate = 0;
    rel_single = 0;
    payload = payload_now();
    send(efu_words::unicast_word(efu_words::queue_on_lane(3), payload));
    send(efu_words::unicast_word(efu_words::queue_on_lane(0), payload));
    wait_sent("count set while nonzero");
    wait_cycles(8);
    rel_gate = 1;
    quiesce("count set while nonzero, one pair");
    check_counters("errors");
  endtask

  // ------------------------------------------------------------------
  // release port

  task automatic run_releases();
    bit [10:0]      payload;
    bit [3:0][10:0] slots;
    bit [10:0]      seen [$];
    int             worst;
    longint         accepted_before;
    longint         start;
    axi_result_t    result;
    bit             crowded;

    traffic_defaults();

    // free within six cycles of its release
    $display("[%0d] release to free", cycle);
    rel_delay_max = 1;
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      payload = payload_now();
      send(efu_words::unicast_word(efu_words::queue_on_lane(i % 4), payload), 10 + i);
      wait_done(10 + i, "release to free");
      start = cycle;
      while (!payloads.owned[payload] && cycle - start < 100) @(posedge core_clk);
      if (free_edge[payload] - release_edge_of[payload] > worst) worst = free_edge[payload] - release_edge_of[payload];
      wait_cycles(8);
    end
    $display("[%0d] free came at most %0d cycles after its release", cycle, worst);
    if (worst > RELEASE_FREE_BOUND || worst < 1) begin
      fail($sformatf("free came %0d cycles after its release, bound %0d", worst, RELEASE_FREE_BOUND));
    end
    quiesce("release to free");

    // releases aimed at one bank while unicasts enter
    $display("[%0d] releases crowding bank 0", cycle);
    rel_delay_max = 16;
    rel_gate = 0;
    gen_banks = 4'b0001;
    gen_remaining = 400;
    wait_sent("bank 0 payloads");
    gen_banks = 4'hF;
    rel_gate = 1;
    accepted_before = accepted_total;
    gen_remaining = 2000;
    start = cycle;
    wait_generated("unicasts beside bank 0 releases");
    $display("[%0d] %0.3f enqueues per cycle while releases crowd one bank", cycle,
             real'(accepted_total - accepted_before) / real'(cycle - start));
    quiesce("bank 0 releases");

    // same-bank pairs at full rate
    $display("[%0d] same-bank release pairs", cycle);
    rel_gate = 0;
    gen_remaining = 600;
    wait_sent("same-bank payloads");
    rel_same_bank = 1;
    rel_gate = 1;
    wait_cycles(20);
    crowded = due_q.size() > 200;
    axi_read(ADDR_STATUS, result);
    crowded = crowded && due_q.size() > 100;
    $display("[%0d] STATUS %h with %0d releases still queued", cycle, result.data, due_q.size());
    if (crowded && result.data[2]) begin
      fail("STATUS shows RELEASE_IDLE while releases are queued");
    end
    quiesce("same-bank pairs");
    rel_same_bank = 0;

    // both releases of a payload in one pair
    $display("[%0d] two releases of one payload in a pair", cycle);
    rel_gate = 0;
    for (int i = 0; i < 40; i++) begin
      for (int s = 0; s < 4; s++) slots[s] = efu_words::queue_on_lane($urandom_range(0, 3));
      send(efu_words::vector_word(slots, i % 2 == 0 ? 2 : 4, payload_now()));
    end
    wait_sent("vectors for paired releases");
    wait_cycles(4);

    // counts read while their releases are held
    for (int p = 0; p < PAYLOADS; p++) begin
      if (model.count[p] != 0) expect_read(ADDR_COUNT + 16'(4 * p));
    end
    seen = due_q;
    for (int w = 0; w < WHEEL; w++) begin
      while (wheel[w].size() > 0) seen.push_back(wheel[w].pop_front());
    end
    due_q.delete();
    seen.sort();
    for (int i = 0; i + 1 < seen.size(); i += 2) begin
      manual_pairs.push_back('{1, seen[i], 1, seen[i + 1]});
    end
    rel_gate = 1;
    quiesce("paired releases");
    check_counters("releases");
  endtask

  // ------------------------------------------------------------------
  // register access

  task automatic run_axi();
    bit [10:0]   queues [$];
    bit [15:0]   unmapped [$];
    bit [31:0]   value;
    bit [31:0]   old_value;
    bit [10:0]   qid;
    bit [10:0]   payload;
    axi_result_t result;
    axi_result_t read_result;
    int          write_id;
    int          read_id;
    int          low;
    int          high;
    bit [15:0]   written;
    bit [3:0]    partial [5];
    int          switches;

    traffic_defaults();
    axi_random = 1;
    partial = '{4'b0111, 4'b1110, 4'b0000, 4'b1011, 4'b0001};

    // register map at rest
    $display("[%0d] register map", cycle);
    check_counters("after power-on");
    expect_read(ADDR_COUNTER_CLEAR);
    unmapped = '{16'h0008, 16'h000C, 16'h002C, 16'h0050, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h8000, 16'hA000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i]);
      check_write(unmapped[i], $urandom);
    end

    // read-only registers
    check_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int a = 'h10; a <= 'h4C; a += 4) begin
      if (a != 'h2C) check_write(a[15:0], $urandom);
    end
    check_write(ADDR_COUNT, 1);
    check_write(16'h7FFC, 1);

    // table round trips
    $display("[%0d] table round trips", cycle);
    for (int i = 0; i < 16; i++) begin
      write_directory($urandom_range(400, 511), $urandom, $urandom_range(0, 511), $urandom_range(0, 4096));
    end
    for (int g = 400; g < 512; g += 7) expect_read(ADDR_DIRECTORY + 16'(4 * g));
    write_directory(399, 1, 5, 4096);
    expect_read(ADDR_DIRECTORY + 16'(4 * 399));
    for (int r = 100; r < 108; r++) begin
      bit [7:0][10:0] entry;
      for (int e = 0; e < 8; e++) entry[e] = $urandom;
      write_row(r, entry, $urandom, $urandom);
    end
    for (int r = 100; r < 108; r++) begin
      for (int w = 0; w < 4; w++) expect_read(ADDR_LIST + 16'(16 * r + 4 * w));
    end
    for (int i = 0; i < 16; i++) begin
      qid = $urandom;
      check_write(ADDR_SEQUENCE + 16'(4 * qid), $urandom);
      expect_read(ADDR_SEQUENCE + 16'(4 * qid));
    end
    for (int i = 0; i < 8; i++) expect_read(ADDR_COUNT + 16'(4 * $urandom_range(0, PAYLOADS - 1)));

    // alternating bits in every lane and field
    $display("[%0d] sequence fields", cycle);
    for (int lane = 0; lane < 4; lane++) begin
      for (int field = 0; field < 4; field++) begin
        qid = {7'($urandom), 2'(field), 2'(lane)};
        check_write(ADDR_SEQUENCE + 16'(4 * qid), 32'hAAAA);
        expect_read(ADDR_SEQUENCE + 16'(4 * qid));
        check_write(ADDR_SEQUENCE + 16'(4 * qid), 32'h5555);
        expect_read(ADDR_SEQUENCE + 16'(4 * qid));
      end
    end

    // Write groups g and g + 256, and rows r and r + 256, in both orders. Each pair
    // shares a row address in its two macros, so a write that reaches both is seen.
    $display("[%0d] twin groups and rows", cycle);
    for (int i = 0; i < 4; i++) begin
      write_directory(160 + i, 1, $urandom_range(0, 511), $urandom_range(1, 4096));
      write_directory(416 + i, 1, $urandom_range(0, 511), $urandom_range(1, 4096));
      write_directory(428 + i, 1, $urandom_range(0, 511), $urandom_range(1, 4096));
      write_directory(172 + i, 1, $urandom_range(0, 511), $urandom_range(1, 4096));
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_DIRECTORY + 16'(4 * (160 + i)));
      expect_read(ADDR_DIRECTORY + 16'(4 * (416 + i)));
      expect_read(ADDR_DIRECTORY + 16'(4 * (428 + i)));
      expect_read(ADDR_DIRECTORY + 16'(4 * (172 + i)));
    end
    begin
      bit [7:0][10:0] entry;
      foreach (entry[e]) entry[e] = $urandom;
      write_row(140, entry, $urandom, $urandom);
      foreach (entry[e]) entry[e] = $urandom;
      write_row(396, entry, $urandom, $urandom);
      foreach (entry[e]) entry[e] = $urandom;
      write_row(397, entry, $urandom, $urandom);
      foreach (entry[e]) entry[e] = $urandom;
      write_row(141, entry, $urandom, $urandom);
    end
    for (int w = 0; w < 4; w++) begin
      expect_read(ADDR_LIST + 16'(16 * 140 + 4 * w));
      expect_read(ADDR_LIST + 16'(16 * 396 + 4 * w));
      expect_read(ADDR_LIST + 16'(16 * 397 + 4 * w));
      expect_read(ADDR_LIST + 16'(16 * 141 + 4 * w));
    end

    // address bits 1:0 are ignored
    check_write(ADDR_DIRECTORY + 16'(4 * 398) + 3, efu_words::directory_entry(1, 9, 77));
    expect_read(ADDR_DIRECTORY + 16'(4 * 398) + 1);
    expect_read(ADDR_DIRECTORY + 16'(4 * 398) + 2);

    // partial strobes and counts above 4,096 leave the table alone
    $display("[%0d] refused writes", cycle);
    check_write(ADDR_DIRECTORY + 16'(4 * 397), 32'h8000_0000 | $urandom_range(0, 4096));
    foreach (partial[i]) begin
      check_write(ADDR_DIRECTORY + 16'(4 * 397), $urandom, partial[i]);
      check_write(ADDR_LIST + 16'(16 * 100 + 8), $urandom, partial[i]);
      check_write(ADDR_SEQUENCE + 16'(4 * 17), $urandom, partial[i]);
    end
    check_write(ADDR_DIRECTORY + 16'(4 * 397), 32'h8000_1001);
    check_write(ADDR_DIRECTORY + 16'(4 * 397), 32'h0000_1FFF);
    expect_read(ADDR_DIRECTORY + 16'(4 * 397));
    expect_read(ADDR_LIST + 16'(16 * 100 + 8));
    expect_read(ADDR_SEQUENCE + 16'(4 * 17));

    // the row buffer commits on word 3
    for (int w = 0; w < 3; w++) check_write(ADDR_LIST + 16'(16 * 101 + 4 * w), $urandom);
    expect_read(ADDR_LIST + 16'(16 * 101));
    check_write(ADDR_LIST + 16'(16 * 101 + 12), $urandom);
    for (int w = 0; w < 4; w++) expect_read(ADDR_LIST + 16'(16 * 101 + 4 * w));

    // Put directory and sequence writes between the words of a row. Their word
    // offsets match the buffer's words, and only list writes may touch the buffer.
    for (int w = 0; w < 3; w++) check_write(ADDR_LIST + 16'(16 * 102 + 4 * w), $urandom);
    for (int g = 392; g < 395; g++) write_directory(g, 1, $urandom_range(0, 511), $urandom_range(1, 4096));
    for (int w = 0; w < 3; w++) check_write(ADDR_SEQUENCE + 16'(4 * (1028 + w)), $urandom);
    check_write(ADDR_LIST + 16'(16 * 102 + 12), $urandom);
    for (int w = 0; w < 4; w++) expect_read(ADDR_LIST + 16'(16 * 102 + 4 * w));

    // write and read presented together
    old_value = model.directory[396];
    value = efu_words::directory_entry(1, 3, 33);
    write_id = axi_post(1, ADDR_DIRECTORY + 16'(4 * 396), value, 4'hF, 1);
    read_id = axi_post(0, ADDR_DIRECTORY + 16'(4 * 396), 0, 0, 0);
    axi_wait(write_id, result);
    axi_wait(read_id, read_result);
    if (result.resp != RESP_OKAY || read_result.resp != RESP_OKAY) begin
      fail("write and read presented together were not both OKAY");
    end else if (read_result.data != value && read_result.data != old_value) begin
      fail($sformatf("read beside a write gave %h, neither old %h nor new %h", read_result.data, old_value, value));
    end
    expect_read(ADDR_DIRECTORY + 16'(4 * 396));

    // Present them together again with no waits, each time after a read, so
    // that the slave must choose between them.
    axi_random = 0;
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_DIRECTORY + 16'(4 * 396));
      old_value = model.directory[396];
      value = efu_words::directory_entry(1, 9'($urandom), 13'($urandom_range(1, 4096)));
      write_id = axi_post(1, ADDR_DIRECTORY + 16'(4 * 396), value, 4'hF, 1);
      read_id = axi_post(0, ADDR_DIRECTORY + 16'(4 * 396), 0, 0, 0);
      axi_wait(write_id, result);
      axi_wait(read_id, read_result);
      if (result.dropped || read_result.dropped || result.resp != RESP_OKAY || read_result.resp != RESP_OKAY) begin
        fail("write and read presented together without waits were not both answered OKAY");
      end else if (read_result.data != value && read_result.data != old_value) begin
        fail($sformatf("read beside a write gave %h, neither old %h nor new %h", read_result.data, old_value, value));
      end
    end
    axi_random = 1;

    // sequence numbers wrap
    qid = efu_words::queue_on_lane(2);
    check_write(ADDR_SEQUENCE + 16'(4 * qid), 65534);
    for (int i = 0; i < 3; i++) send(efu_words::unicast_word(qid, payload_now()));
    quiesce("sequence wrap");
    expect_read(ADDR_SEQUENCE + 16'(4 * qid));

    // table access during multicast traffic
    $display("[%0d] table access during traffic", cycle);
    queues.delete();
    for (int i = 0; i < 16; i++) queues.push_back(efu_words::queue_on_lane(i % 4));
    write_group(50, 110, queues);
    queues.delete();
    for (int i = 0; i < 12; i++) queues.push_back(efu_words::queue_on_lane($urandom_range(0, 3)));
    write_group(51, 112, queues);
    gen_groups = '{50, 51};
    gen_unicast = 30;
    gen_multicast = 70;
    gen_remaining = -1;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 50;
    for (int i = 0; i < 40; i++) begin
      expect_read(ADDR_DIRECTORY + 16'(4 * 51));
      expect_read(ADDR_LIST + 16'(16 * 110 + 4 * (i % 4)));
    end
    for (int i = 0; i < 12; i++) begin
      expect_read(ADDR_DIRECTORY + 16'(4 * 50));
      expect_read(ADDR_LIST + 16'(16 * 112 + 4 * (i % 4)));
      write_directory($urandom_range(400, 450), 1, $urandom_range(0, 511), $urandom_range(1, 64));
      expect_read(ADDR_DIRECTORY + 16'(4 * $urandom_range(400, 450)));
      begin
        bit [7:0][10:0] entry;
        for (int e = 0; e < 8; e++) entry[e] = $urandom;
        write_row(120 + i, entry, $urandom, 1);
      end
      expect_read(ADDR_LIST + 16'(16 * (120 + i) + 4));
    end
    gen_remaining = 0;
    drain_mode = DRAIN_FREE;
    quiesce("table access during traffic");

    // sequence writes and reads during traffic of that queue
    $display("[%0d] sequence access during traffic", cycle);
    switches = model.seq_switches;
    hot_queues.delete();
    for (int k = 0; k < 4; k++) hot_queues.push_back(efu_words::queue_on_lane(k));
    gen_groups.delete();
    gen_unicast = 1;
    gen_multicast = 0;
    gen_hot = 50;
    gen_remaining = -1;
    for (int i = 0; i < 8; i++) begin
      qid = hot_queues[i % 4];
      wait_cycles($urandom_range(5, 40));
      written = $urandom;
      axi_write(ADDR_SEQUENCE + 16'(4 * qid), written, 4'hF, result);
      if (result.resp != RESP_OKAY) fail("sequence write during traffic refused");
      wait_cycles($urandom_range(5, 40));
      axi_read(ADDR_SEQUENCE + 16'(4 * qid), result);
      wait_cycles(2);
      low = result.seq_low_events;
      high = model.seq_events[qid];
      if (result.resp != RESP_OKAY || 16'(result.data[15:0] - result.seq_low) > high - low) begin
        fail($sformatf("sequence read of queue %0d gave %0d, expected %0d plus at most %0d",
                       qid, result.data[15:0], result.seq_low, high - low));
      end
    end
    gen_remaining = 0;
    quiesce("sequence access during traffic");
    $display("[%0d] %0d of 8 sequence writes were seen to renumber a running queue", cycle, model.seq_switches - switches);
    if (model.seq_switches - switches < 4) begin
      fail("sequence writes during traffic were not seen to take effect");
    end
    foreach (hot_queues[i]) expect_read(ADDR_SEQUENCE + 16'(4 * hot_queues[i]));
    hot_queues.delete();
    gen_hot = 0;

    // busy status and a count read during a long walk
    $display("[%0d] status during a long walk", cycle);
    queues.delete();
    for (int i = 0; i < 32; i++) queues.push_back(efu_words::queue_on_lane(i % 4));
    write_group(52, 130, queues, 4096, 1);
    payload = payload_now();
    send(efu_words::multicast_word(52, payload), 5);
    while (!serial_of.exists(5)) @(posedge core_clk);
    wait_cycles(100);
    axi_read(ADDR_STATUS, result);
    if (result.resp != RESP_OKAY || result.data[1] || !result.data[0]) begin
      fail($sformatf("STATUS during a walk of 4096 reads %h", result.data));
    end
    low = releases_of[payload];
    axi_read(ADDR_COUNT + 16'(4 * payload), result);
    high = releases_of[payload];
    if (result.resp != RESP_OKAY || result.data[15:0] > 4096 - (low > 16 ? low - 16 : 0) || result.data[15:0] < 4096 - high) begin
      fail($sformatf("count of a payload in use read %0d after %0d to %0d releases", result.data[15:0], low, high));
    end
    quiesce("long walk");

    // excess credits
    $display("[%0d] excess credits", cycle);
    excess_pending[2] = 5;
    excess_pending[0] = 1;
    wait_cycles(20);
    for (int i = 0; i < 20; i++) send(efu_words::unicast_word(efu_words::queue_on_lane(2), payload_now()));
    quiesce("excess credits");

    // counters and their clear
    $display("[%0d] counters", cycle);
    check_counters("axi");
    check_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
    check_write(ADDR_COUNTER_CLEAR, 32'h1, 4'b0001);
    check_counters("counter clear refused");
    check_write(ADDR_COUNTER_CLEAR, 32'h1);
    check_counters("counter clear");
    axi_random = 0;
  endtask

  // ------------------------------------------------------------------
  // reset helpers

  // start random background traffic
  task automatic background(bit [8:0] groups [$]);
    traffic_defaults();
    gen_groups = groups;
    gen_unicast = 40;
    gen_vector = 25;
    gen_multicast = groups.size() > 0 ? 35 : 0;
    gen_bubble = 20;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 70;
    rel_delay_max = 64;
    gen_remaining = -1;
  endtask

  // pulse a reset for its minimum length
  task automatic pulse_core_reset();
    core_reset_hold = 1;
    wait_cycles(16);
    core_reset_hold = 0;
  endtask

  // AXI reset for eight axi_clk cycles, released before an axi_clk edge
  task automatic pulse_axi_reset();
    axi_reset_hold = 1;
    wait_cycles(16);
    align_axi();
    axi_reset_hold = 0;
  endtask

  // read back an entry that a write near a reset may or may not have changed
  task automatic settle_directory(int group, bit [31:0] old_value, bit [31:0] new_value, bit [31:0] mask);
    axi_result_t result;
    axi_read(ADDR_DIRECTORY + 16'(4 * group), result);
    if (result.resp != RESP_OKAY) begin
      fail($sformatf("directory %0d read after reset answered %0d", group, result.resp));
    end else if (((result.data ^ old_value) & mask) != 0 && ((result.data ^ new_value) & mask) != 0) begin
      fail($sformatf("directory %0d reads %h after a write cut by reset, neither %h nor %h", group, result.data, old_value, new_value));
    end
    model.directory[group] = result.data;
    model.directory_known[group] = '1;
  endtask

  // read back a sequence number that a write near a reset may or may not have changed
  task automatic settle_sequence(bit [10:0] qid, bit [15:0] old_value, bit [15:0] new_value);
    axi_result_t result;
    axi_read(ADDR_SEQUENCE + 16'(4 * qid), result);
    if (result.resp != RESP_OKAY) begin
      fail($sformatf("sequence %0d read after reset answered %0d", qid, result.resp));
    end else if (result.data[15:0] != old_value && result.data[15:0] != new_value) begin
      fail($sformatf("sequence %0d reads %h after a write cut by reset, neither %h nor %h", qid, result.data, old_value, new_value));
    end
    model.seq_next[qid] = result.data[15:0];
    model.seq_alt_valid[qid] = 0;
  endtask

  // time an access to the core at rest
  task automatic access_time(output int cycles);
    axi_result_t result;
    axi_read(ADDR_DIRECTORY + 16'(4 * 62), result);
    cycles = result.response_edge - result.address_edge;
    $display("[%0d] a directory read takes %0d cycles from address to data", cycle, cycles);
  endtask

  // ------------------------------------------------------------------
  // core reset alone

  task automatic run_reset_core();
    bit [10:0]   queues [$];
    bit [8:0]    groups [$];
    bit [10:0]   used [$];
    bit [10:0]   lane_queues [$];
    bit [31:0]   old_value;
    bit [31:0]   new_value;
    axi_result_t result;
    int          id;
    int          span;

    traffic_defaults();
    queues.delete();
    for (int i = 0; i < 24; i++) queues.push_back(pick_queue());
    write_group(60, 0, queues);
    group32(1, queues);
    write_group(61, 3, queues);
    groups = '{60, 61};
    write_directory(62, 1, 7, 12);

    // mid-traffic resets from random states
    for (int round = 0; round < 3; round++) begin
      $display("[%0d] core reset in traffic, round %0d", cycle, round);
      hot_queues.delete();
      for (int i = 0; i < 8; i++) hot_queues.push_back(efu_words::queue_on_lane(i % 4));
      background(groups);
      gen_hot = 30;
      lane_hold = 4'b0001 << round;
      wait_cycles($urandom_range(150, 700));
      used.delete();
      for (int p = 0; p < PAYLOADS; p++) begin
        if (!payloads.owned[p]) used.push_back(p);
      end

      // round 0 stops the scheduler and holds one word across the end of the sweep
      if (round == 0) gen_remaining = 0;
      pulse_core_reset();
      lane_hold = 0;
      if (round == 0) send(efu_words::unicast_word(hot_queues[0], payload_now()), 40);

      // during the sweep
      wait_cycles(20);
      axi_read(ADDR_STATUS, result);
      if (result.resp != RESP_OKAY || result.data[0]) fail($sformatf("STATUS during sweep %h (%0d)", result.data, result.resp));
      expect_read(ADDR_DIRECTORY + 16'(4 * 62));
      check_write(ADDR_SEQUENCE + 16'(4 * hot_queues[1]), 99);
      excess_pending[1] = 3;
      wait_ready("core reset in traffic");
      check_sweep(128);
      if (round == 0 && label_edge[40] != ev_ready_edge) begin
        fail($sformatf("word held across the sweep taken at edge %0d, ev_ready rose at %0d", label_edge[40], ev_ready_edge));
      end
      wait_core_ready();

      // counters cleared, counts and numbers restarted
      if (round == 0) begin
        quiesce("after core reset");
        check_counters("after core reset");
        $display("[%0d] reading every count, and the sequence numbers of every eighth queue", cycle);
        for (int p = 0; p < PAYLOADS; p++) expect_read(ADDR_COUNT + 16'(4 * p));
        for (int q = 0; q < QUEUES; q += 8) expect_read(ADDR_SEQUENCE + 16'(4 * (q + q / 8 % 8)));
        foreach (hot_queues[i]) expect_read(ADDR_SEQUENCE + 16'(4 * hot_queues[i]));
        background(groups);
      end
      wait_cycles(200);
      gen_remaining = 0;
      quiesce("traffic after core reset");
      check_counters("traffic after core reset");
      foreach (hot_queues[i]) expect_read(ADDR_SEQUENCE + 16'(4 * hot_queues[i]));
    end

    // reads stream through a core reset: each is right or refused, and refused while the core is down
    $display("[%0d] reads through a core reset", cycle);
    begin
      int     refused = 0;
      int     answered = 0;
      longint down_from;
      longint up_at;
      fork
        begin
          wait_cycles(40);
          pulse_core_reset();
        end
        begin
          for (int i = 0; i < 40; i++) begin
            axi_read(ADDR_DIRECTORY + 16'(4 * 62), result);
            down_from = core_quiet_from + 4;
            up_at = core_release_edge + 128;
            if (result.resp == RESP_OKAY) begin
              answered++;
              if (result.data != model.directory[62]) begin
                fail($sformatf("read through a core reset gave %h, expected %h", result.data, model.directory[62]));
              end
              if (core_held && result.address_edge >= down_from) begin
                fail("read issued in core reset answered OKAY");
              end
              if (!core_held && core_release_edge != 0 && result.response_edge < up_at && result.address_edge >= down_from) begin
                fail("read issued in the sweep answered OKAY");
              end
            end else begin
              refused++;
            end
          end
        end
      join
      wait_ready("reads through a core reset");
      $display("[%0d] %0d reads answered and %0d refused across the reset", cycle, answered, refused);
      if (refused == 0 || answered == 0) begin
        fail("reads across a core reset were not both answered and refused");
      end
    end
    wait_core_ready();
    expect_read(ADDR_DIRECTORY + 16'(4 * 62));

    // credits back at 16 after a reset with the lanes starved
    $display("[%0d] credits after reset", cycle);
    background(groups);
    lane_hold = 4'hF;
    wait_cycles(300);
    pulse_core_reset();
    gen_remaining = 0;
    wait_ready("credit check");
    wait_core_ready();
    traffic_defaults();
    lane_hold = 4'hF;
    for (int i = 0; i < 80; i++) send(efu_words::unicast_word(efu_words::queue_on_lane(i % 4), payload_now()));
    wait_cycles(300);
    for (int k = 0; k < 4; k++) begin
      if (model.counter[CNT_LANE_EVENTS + k] != INITIAL_CREDIT) begin
        fail($sformatf("lane %0d sent %0d events without credit returns, expected %0d", k,
                       model.counter[CNT_LANE_EVENTS + k], INITIAL_CREDIT));
      end
    end
    lane_hold = 0;
    quiesce("credit check");
    check_counters("credit check");

    // reset cut into an AXI access, at every cycle of it
    access_time(span);
    background(groups);
    for (int offset = 0; offset <= span + 8; offset++) begin
      bit write;
      write = offset % 2 == 1;
      old_value = model.directory[62];
      new_value = efu_words::directory_entry(1, 9'($urandom), 13'($urandom_range(1, 4096)));
      id = axi_post(write, ADDR_DIRECTORY + 16'(4 * 62), new_value, 4'hF, 0);
      while (!(results.exists(id) && results[id].address_edge != 0)) @(posedge core_clk);
      wait_cycles(offset);
      pulse_core_reset();
      axi_wait(id, result);
      if (result.dropped) begin
        fail("access cut by a core reset got no response");
      end else if (result.resp == RESP_OKAY && result.response_edge >= core_quiet_from + 2 * span) begin
        fail($sformatf("access answered OKAY %0d edges into the core reset", result.response_edge - core_quiet_from));
      end else if (result.resp == RESP_OKAY && !write && result.data != old_value) begin
        fail($sformatf("read cut by reset gave %h, expected %h", result.data, old_value));
      end
      wait_ready("reset cut into an access");
      wait_core_ready();
      settle_directory(62, old_value, write ? new_value : old_value, '1);
    end

    // Start the core reset a few cycles before a read's address handshake. A core
    // already in reset at the edge after the handshake cannot have answered it.
    // The read before it leaves other data in the core's response, so an answer
    // that the core did not make shows.
    $display("[%0d] core reset ahead of an access", cycle);
    for (int lead = 0; lead < 6; lead++) begin
      old_value = model.directory[62];
      expect_read(ADDR_DIRECTORY + 16'(4 * 60));
      align_axi();
      id = axi_post(0, ADDR_DIRECTORY + 16'(4 * 62), 0, 0, 0);
      wait_cycles(lead);
      pulse_core_reset();
      axi_wait(id, result);
      if (result.dropped) begin
        fail("read beside a core reset got no response");
      end else if (result.resp == RESP_OKAY && result.address_edge + 1 >= core_quiet_from) begin
        fail($sformatf("read taken at edge %0d answered OKAY, though the core reset had reached its flops by edge %0d",
                       result.address_edge, core_quiet_from));
      end else if (result.resp == RESP_OKAY && result.data != old_value) begin
        fail($sformatf("read beside a core reset gave %h, expected %h", result.data, old_value));
      end
      wait_ready("core reset ahead of an access");
      wait_core_ready();
    end
    gen_remaining = 0;
    quiesce("resets cut into accesses");
    check_counters("reset_core");
  endtask

  // ------------------------------------------------------------------
  // AXI reset alone

  // Vectors with one event on each lane and their payloads in bank 1 set a
  // count in that bank every cycle. This holds a COUNT read of bank 1 in the
  // core until the access that follows the reset has reached it.
  task automatic reset_count_read();
    bit [3:0][10:0] slots;
    bit [10:0]      payload;
    bit [15:0]      entry;
    string          access;
    axi_result_t    result;
    int             id;
    int             after;

    entry = ADDR_DIRECTORY + 16'(4 * 300);
    for (int round = 0; round < 4; round++) begin
      bit write;
      int delay;
      write = round % 2 == 1;
      delay = round / 2;
      access = write ? "write" : "read";
      $display("[%0d] AXI reset %0d cycles after a COUNT read of bank 1, then a %s of directory 300", cycle, delay, access);
      check_write(entry, efu_words::directory_entry(1, 1, 1));

      // keep count bank 1 busy
      traffic_defaults();
      rel_delay_max = 1;
      for (int i = 0; i < 96; i++) begin
        for (int k = 0; k < 4; k++) slots[k] = efu_words::queue_on_lane(k);
        if (!payloads.take(4'b0010, payload)) fail("no payload left in bank 1");
        send(efu_words::vector_word(slots, 4, payload));
      end
      wait_cycles(16);

      // Read another entry first. The directory's read port then holds other
      // data, so an answer that the core did not make for the access shows.
      expect_read(ADDR_DIRECTORY + 16'(4 * 71));

      // cut the read with an AXI reset
      align_axi();
      id = axi_post(0, ADDR_COUNT + 16'(4 * 5), 0, 0, 0);
      while (!(results.exists(id) && results[id].address_edge != 0)) @(posedge core_clk);
      wait_cycles(delay);
      axi_reset_hold = 1;
      wait_cycles(16);
      align_axi();
      after = axi_post(write, entry, efu_words::directory_entry(1, 1, 2), 4'hF, 1, 1);
      axi_reset_hold = 0;
      axi_wait(id, result);
      if (!result.dropped) begin
        fail("COUNT read cut by an AXI reset was answered");
      end

      // check the next access got its own answer
      axi_wait(after, result);
      if (result.dropped || result.resp != RESP_OKAY) begin
        fail($sformatf("%s of directory 300 after an AXI reset answered %0d", access, result.resp));
      end
      if (write) expect_read(entry);
      quiesce("COUNT read cut by an AXI reset");
    end
  endtask

  // The master is reset with the pin after AWREADY and WREADY rise and before
  // the edge that would take its write, so it drops the valids and drives its
  // reset state on the bus at that edge.
  task automatic reset_before_write_handshake();
    bit [15:0]   entry;
    axi_result_t result;
    int          id;

    entry = ADDR_DIRECTORY + 16'(4 * 300);
    for (int delay = 0; delay < 2; delay++) begin
      $display("[%0d] AXI reset %0d cycles after AWREADY rose, ahead of the write handshake", cycle, delay);
      check_write(entry, efu_words::directory_entry(1, 1, 1));
      check_write(MASTER_RESET_ADDR, 32'hA207_0003);
      align_axi();
      id = axi_post(1, entry, efu_words::directory_entry(1, 1, 3), 4'hF, 1);

      // find the edge that first samples the write
      do begin
        @(posedge core_clk);
      end while (s_axi_awvalid !== 1'b1);
      #(period_ns / 4.0);
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
        fail("AWREADY and WREADY did not rise after the edge that sampled the write");
      end

      // reset the master ahead of the next axi_clk edge
      wait_cycles(delay);
      pulse_axi_reset();
      axi_wait(id, result);
      if (!result.dropped) begin
        fail("write cut by an AXI reset ahead of its handshake was answered");
      end
      expect_read(MASTER_RESET_ADDR);
      expect_read(entry);
    end
  endtask

  // The master stays out of reset while axi_rst_n pulses, so the slave can
  // take its request at the edges just after the pin falls, and the request
  // can reach the core as the AXI logic enters reset. The pin falls from eight
  // cycles before the valids rise to eleven after.
  task automatic reset_with_master_running();
    string       names [7];
    bit [10:0]   qid;
    bit [15:0]   address;
    bit [31:0]   data;
    bit [31:0]   old_value;
    bit          write;
    axi_result_t result;
    int          id;
    int          early;
    int          dropped;
    int          late;

    names = '{"directory read", "list read", "sequence read", "count read", "counter read",
              "directory write", "sequence write"};
    qid = efu_words::queue_on_lane(2);
    check_write(ADDR_SEQUENCE + 16'(4 * qid), 32'h1234);
    master_outside_reset = 1;
    for (int kind = 0; kind < 7; kind++) begin
      early = 0;
      dropped = 0;
      late = 0;
      for (int offset = -8; offset < 12; offset++) begin
        write = kind >= 5;
        case (kind)
          0: address = ADDR_DIRECTORY + 16'(4 * 70);
          1: address = ADDR_LIST + 16'(16 * 1 + 4);
          2: address = ADDR_SEQUENCE + 16'(4 * qid);
          3: address = ADDR_COUNT + 16'(4 * $urandom_range(0, PAYLOADS - 1));
          4: address = ADDR_ENQ_ACCEPTED;
          5: address = ADDR_DIRECTORY + 16'(4 * 72);
          default: address = ADDR_SEQUENCE + 16'(4 * qid);
        endcase
        data = kind == 5 ? efu_words::directory_entry(1, 9'($urandom), 13'($urandom_range(1, 4096))) : $urandom_range(0, 65535);
        old_value = kind == 5 ? model.directory[72] : model.seq_idle(qid);

        // leave other data in the core's answer
        expect_read(ADDR_DIRECTORY + 16'(4 * 71));

        // raise the valids and pulse the pin around them
        align_axi();
        fork
          begin
            wait_cycles(offset > 0 ? offset : 0);
            pulse_axi_reset();
          end
          begin
            wait_cycles(offset < 0 ? -offset : 0);
            id = axi_post(write, address, data, 4'hF, 1, 1);
          end
        join

        // wait out any answer that the reset should have dropped
        wait_cycles(32);

        // count the outcome
        axi_wait(id, result);
        if (result.dropped) begin
          dropped++;
        end else if (result.address_edge > axi_release_edge) begin
          late++;
        end else begin
          early++;
        end

        // check a write's effect, or settle a write that the reset cut
        if (write && !result.dropped) begin
          expect_read(address);
        end else if (kind == 5) begin
          settle_directory(72, old_value, data, '1);
        end else if (kind == 6) begin
          settle_sequence(qid, old_value[15:0], data[15:0]);
        end
      end
      $display("[%0d] AXI reset around a %s: %0d answered before the reset, %0d dropped, %0d answered after",
               cycle, names[kind], early, dropped, late);
      if (dropped == 0 || late == 0) begin
        fail($sformatf("AXI resets around a %s were not both dropped and answered after", names[kind]));
      end
    end
    master_outside_reset = 0;
    expect_read(ADDR_DIRECTORY + 16'(4 * 71));
  endtask

  task automatic run_reset_axi();
    bit [10:0]   queues [$];
    bit [8:0]    groups [$];
    bit [31:0]   old_value;
    bit [31:0]   new_value;
    axi_result_t result;
    int          id;
    int          after;
    int          span;

    traffic_defaults();
    for (int i = 0; i < 20; i++) queues.push_back(pick_queue());
    write_group(70, 0, queues);
    write_directory(71, 1, 5, 300);
    groups = '{70};
    access_time(span);

    // AXI reset at every cycle of an access, the core running on
    background(groups);
    for (int offset = 0; offset <= span + 8; offset++) begin
      bit write;
      bit [15:0] target;
      write = offset % 2 == 0;
      old_value = model.directory[71];
      new_value = efu_words::directory_entry(1, 9'($urandom), 13'($urandom_range(1, 4096)));
      id = axi_post(write, ADDR_DIRECTORY + 16'(4 * 71), new_value, 4'hF, 0);
      while (!(results.exists(id) && results[id].address_edge != 0)) @(posedge core_clk);
      wait_cycles(offset);
      axi_reset_hold = 1;
      wait_cycles(16);
      align_axi();

      // an access waits at the first axi_clk edge after the reset
      target = offset % 3 == 0 ? ADDR_STATUS : ADDR_DIRECTORY + 16'(4 * 70);
      after = axi_post(0, target, 0, 0, 0);
      axi_reset_hold = 0;
      axi_wait(id, result);
      if (!result.dropped && result.response_edge >= axi_quiet_from) begin
        fail("access cut by an AXI reset was answered after the reset");
      end
      axi_wait(after, result);
      if (result.dropped || result.resp != RESP_OKAY) begin
        fail($sformatf("access at the first edge after the AXI reset answered %0d", result.resp));
      end else if (target == ADDR_STATUS && result.data[0] != 1) begin
        fail("STATUS after an AXI reset does not show CORE_READY");
      end else if (target != ADDR_STATUS && result.data != model.directory[70]) begin
        fail($sformatf("directory 70 after an AXI reset reads %h, expected %h", result.data, model.directory[70]));
      end
      settle_directory(71, old_value, write ? new_value : old_value, '1);
      if (offset % 4 == 0) begin
        expect_read(ADDR_DIRECTORY + 16'(4 * 70));
      end
    end
    gen_remaining = 0;
    quiesce("AXI resets");
    reset_count_read();
    reset_before_write_handshake();
    reset_with_master_running();
    check_counters("reset_axi");
  endtask

  // ------------------------------------------------------------------
  // both resets together

  // write every directory entry valid, then read every one back invalid
  task automatic fill_directory();
    $display("[%0d] writing all 512 directory entries valid", cycle);
    for (int g = 0; g < GROUPS; g++) begin
      write_directory(g, 1, 0, 8);
    end
  endtask

  task automatic check_directory_clear(string where);
    $display("[%0d] %s: reading all 512 directory entries", cycle, where);
    for (int g = 0; g < GROUPS; g++) begin
      expect_read(ADDR_DIRECTORY + 16'(4 * g));
    end
  endtask

  task automatic run_reset_joint();
    bit [10:0]      queues [$];
    bit [8:0]       groups [$];
    bit [7:0][10:0] entry;
    bit [10:0]      payload;
    axi_result_t    result;
    int             id;
    int             after;
    int             span;
    longint         start;

    traffic_defaults();
    for (int e = 0; e < 8; e++) entry[e] = pick_queue();
    write_row(0, entry, 0, 1);
    write_row(511, entry, 0, 1);

    // every entry invalid after a joint reset
    fill_directory();
    $display("[%0d] joint reset", cycle);
    core_reset_hold = 1;
    axi_reset_hold = 1;
    wait_cycles(16);
    align_axi();
    core_reset_hold = 0;
    axi_reset_hold = 0;
    wait_ready("joint reset");
    check_sweep(256);
    wait_core_ready();
    check_directory_clear("joint reset");
    expect_read(ADDR_LIST);
    expect_read(ADDR_LIST + 12);
    expect_read(ADDR_LIST + 16'(16 * 511));
    expect_read(ADDR_LIST + 16'(16 * 511 + 12));

    // a multicast to a cleared group frees at once
    payload = payload_now();
    send(efu_words::multicast_word(200, payload), 1);
    wait_done(1, "cleared group");
    start = cycle;
    while (!payloads.owned[payload] && cycle - start < 40) @(posedge core_clk);
    if (!payloads.owned[payload]) fail("payload of a cleared group not freed at once");
    quiesce("cleared group");
    check_counters("cleared group");

    // a core reset in the middle of the clearing sweep
    fill_directory();
    $display("[%0d] joint reset, then a core reset at sweep cycle 50", cycle);
    core_reset_hold = 1;
    axi_reset_hold = 1;
    wait_cycles(16);
    align_axi();
    core_reset_hold = 0;
    axi_reset_hold = 0;
    wait_cycles(3 + 50);
    pulse_core_reset();
    wait_ready("core reset during the clear");
    check_sweep(256);
    wait_core_ready();
    check_directory_clear("core reset during the clear");

    // joint reset cut into an access, at every cycle of it, in traffic
    queues.delete();
    for (int i = 0; i < 16; i++) queues.push_back(pick_queue());
    write_group(80, 1, queues);
    access_time(span);
    for (int offset = 0; offset <= span + 8; offset++) begin
      write_directory(80, 1, 1, 16);
      write_directory(62, 1, 7, 12);
      groups = '{80};
      background(groups);
      wait_cycles($urandom_range(20, 200));
      id = axi_post(offset % 2, ADDR_DIRECTORY + 16'(4 * 62), efu_words::directory_entry(1, 3, 5), 4'hF, 0);
      while (!(results.exists(id) && results[id].address_edge != 0)) @(posedge core_clk);
      wait_cycles(offset);
      core_reset_hold = 1;
      axi_reset_hold = 1;
      wait_cycles(16);
      align_axi();
      after = axi_post(0, ADDR_STATUS, 0, 0, 0);
      core_reset_hold = 0;
      axi_reset_hold = 0;
      axi_wait(id, result);
      if (!result.dropped && result.response_edge >= axi_quiet_from) begin
        fail("access cut by a joint reset was answered after the reset");
      end

      // STATUS at the first axi_clk edge after the reset shows the core in its sweep
      axi_wait(after, result);
      if (result.dropped || result.resp != RESP_OKAY || result.data[0]) begin
        fail($sformatf("STATUS at the first edge after a joint reset answered %0d with %h", result.resp, result.data));
      end
      gen_remaining = 0;
      wait_ready("joint reset cut into an access");
      check_sweep(256);
      wait_core_ready();
      expect_read(ADDR_DIRECTORY + 16'(4 * 62));
      expect_read(ADDR_DIRECTORY + 16'(4 * 80));
      quiesce("joint reset in traffic");
    end
    check_counters("reset_joint");
  endtask

  // Each run is its own process, because Verilator inlines every task into its caller and one process
  // holding all runs took minutes to compile.
  int run_id = 0;
  bit run_done = 0;

  initial begin
    wait (run_id == 1);
    run_workload();
    run_done = 1;
  end

  initial begin
    wait (run_id == 2);
    run_credit_stall();
    run_done = 1;
  end

  initial begin
    wait (run_id == 3);
    run_traffic();
    run_done = 1;
  end

  initial begin
    wait (run_id == 4);
    run_errors();
    run_done = 1;
  end

  initial begin
    wait (run_id == 5);
    run_releases();
    run_done = 1;
  end

  initial begin
    wait (run_id == 6);
    run_axi();
    run_done = 1;
  end

  initial begin
    wait (run_id == 7);
    run_reset_core();
    run_done = 1;
  end

  initial begin
    wait (run_id == 8);
    run_reset_axi();
    run_done = 1;
  end

  initial begin
    wait (run_id == 9);
    run_reset_joint();
    run_done = 1;
  end

  initial begin
    wait (run_id == 10);
    run_multicast_rate();
    run_done = 1;
  end

  initial begin
    // quiet inputs and held resets from time zero
    core_rst_n = 0;
    axi_rst_n = 0;
    core_reset_hold = 1;
    axi_reset_hold = 1;
    core_held = 1;
    axi_held = 1;
    core_waiting = 1;
    axi_waiting = 1;
    core_live = 0;
    ev_ready_up = 0;
    rel_ready_up = 0;
    core_quiet_from = 4;
    core_release_edge = 0;
    axi_quiet_from = 7;
    axi_release_edge = 0;
    scan_en = 0;
    scan_in = 0;
    ev_valid = 0;
    ev_data = 0;
    lane_credit = 0;
    rel0_valid = 0;
    rel0_id = 0;
    rel1_valid = 0;
    rel1_id = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = MASTER_RESET_ADDR;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = MASTER_RESET_DATA;
    s_axi_wstrb = MASTER_RESET_STRB;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = MASTER_RESET_ADDR;
    s_axi_arprot = 0;
    s_axi_rready = 0;
    cycle = 0;
    next_edge = 1;
    failures = 0;
    watchdog_limit = 200000;
    accepted_total = 0;
    releases_taken = 0;
    axi_next_id = 0;
    axi_random = 0;
    master_outside_reset = 0;
    write_active = 0;
    read_active = 0;
    write_since = 0;
    read_since = 0;
    foreach (axi_finished[i]) axi_finished[i] = 0;
    prev_bvalid = 0;
    prev_rvalid = 0;
    prev_b_taken = 0;
    prev_r_taken = 0;
    ev_pending = 0;
    rel_pending = 0;
    gen_remaining = 0;
    gen_unicast = 1;
    gen_vector = 0;
    gen_multicast = 0;
    gen_reserved = 0;
    gen_bubble = 0;
    gen_hot = 0;
    gen_lanes = 4'hF;
    gen_banks = 4'hF;
    drain_mode = DRAIN_FREE;
    drain_percent = 100;
    stall_start = 0;
    lane_hold = 0;
    rel_gate = 1;
    rel_same_bank = 0;
    rel_bubble = 0;
    rel_single = 0;
    rel_delay_min = 1;
    rel_delay_max = 16;
    for (int p = 0; p < PAYLOADS; p++) begin
      free_edge[p] = 0;
      release_edge_of[p] = 0;
      releases_of[p] = 0;
    end
    model = new();
    payloads = new();
    model.joint_reset();
    sweep_length = 256;
    restart_core_side();
    engine_on = 1;

    // run selection
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[0] run %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "workload":     run_id = 1;
      "credit_stall": run_id = 2;
      "traffic":      run_id = 3;
      "errors":       run_id = 4;
      "releases":     run_id = 5;
      "axi":          run_id = 6;
      "reset_core":   run_id = 7;
      "reset_axi":    run_id = 8;
      "reset_joint":  run_id = 9;
      "multicast_rate": run_id = 10;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        run_done = 1;
      end
    endcase
    wait (run_done);
    final_check();

    if (failures == 0) begin
      $display("[%0d] %s finished after %0d cycles", cycle, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
