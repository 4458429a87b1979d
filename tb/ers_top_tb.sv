module ers_top_tb;

  import ers_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FABRIC_PERIOD = 0.833;

  // clocks and resets
  real ring_period = 0.943;
  logic ring_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic active = 1'b0;
  string test = "";
  longint watchdog_limit = 20000;
  bit keep_going = 0;
  int seed = 0;

  // half periods rounded to the picosecond so that the full period stays exact
  real ring_high;
  real fabric_high;

  initial begin
    if (!$value$plusargs("period_ns=%f", ring_period)) ring_period = 0.943;
    ring_high = $floor(ring_period * 500.0) / 1000.0;
    forever begin
      #(ring_period - ring_high) ring_clk = 1'b1;
      #(ring_high) ring_clk = 1'b0;
    end
  end

  initial begin
    fabric_high = $floor(FABRIC_PERIOD * 500.0) / 1000.0;
    #0.31;
    forever begin
      #(FABRIC_PERIOD - fabric_high) fabric_clk = 1'b1;
      #(fabric_high) fabric_clk = 1'b0;
    end
  end

  always @(posedge ring_clk) ers_tb_pkg::cycle <= ers_tb_pkg::cycle + 1;

  // design ports
  wire [7:0] cl_inj_valid;
  wire [7:0] cl_inj_ready;
  wire [159:0] cl_inj_flit [8];
  wire [7:0] cl_ej_valid;
  wire [7:0] cl_ej_ready;
  wire [159:0] cl_ej_flit [8];
  wire [7:0] cl_rep_valid;
  wire [7:0] cl_rep_ready;
  wire [4:0] cl_rep_tid [8];
  wire [7:0] cl_rep_shared;
  wire [7:0] cl_rep_dirty;
  wire [7:0] cl_rep_data_valid;
  wire [7:0] cl_rep_retry;
  wire [63:0] cl_rep_data [8];
  wire [7:0] cl_ring_up;

  wire [159:0] mesh_in_flit;
  wire mesh_in_valid;
  wire mesh_in_credit;
  wire [159:0] mesh_out_flit;
  wire mesh_out_valid;
  wire mesh_out_credit;
  wire mesh_link_up;
  wire mesh_peer_up;

  wire cfg_req_valid;
  wire cfg_req_ready;
  wire cfg_req_write;
  wire [3:0] cfg_req_node;
  wire [7:0] cfg_req_addr;
  wire [31:0] cfg_req_wdata;
  wire cfg_rsp_valid;
  wire cfg_rsp_ready;
  wire [31:0] cfg_rsp_rdata;
  wire cfg_rsp_error;
  wire cfg_ring_up;

  logic [287:0] fbus_in = '0;
  wire [287:0] fbus_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

`define ERS_CLUSTER_PORTS(n) \
    .cl``n``_inj_valid(cl_inj_valid[n]), \
    .cl``n``_inj_ready(cl_inj_ready[n]), \
    .cl``n``_inj_flit(cl_inj_flit[n]), \
    .cl``n``_ej_valid(cl_ej_valid[n]), \
    .cl``n``_ej_ready(cl_ej_ready[n]), \
    .cl``n``_ej_flit(cl_ej_flit[n]), \
    .cl``n``_rep_valid(cl_rep_valid[n]), \
    .cl``n``_rep_ready(cl_rep_ready[n]), \
    .cl``n``_rep_tid(cl_rep_tid[n]), \
    .cl``n``_rep_shared(cl_rep_shared[n]), \
    .cl``n``_rep_dirty(cl_rep_dirty[n]), \
    .cl``n``_rep_data_valid(cl_rep_data_valid[n]), \
    .cl``n``_rep_retry(cl_rep_retry[n]), \
    .cl``n``_rep_data(cl_rep_data[n]), \
    .cl``n``_ring_up(cl_ring_up[n]),

  ers_top dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    `ERS_CLUSTER_PORTS(0)
    `ERS_CLUSTER_PORTS(1)
    `ERS_CLUSTER_PORTS(2)
    `ERS_CLUSTER_PORTS(3)
    `ERS_CLUSTER_PORTS(4)
    `ERS_CLUSTER_PORTS(5)
    `ERS_CLUSTER_PORTS(6)
    `ERS_CLUSTER_PORTS(7)
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_credit(mesh_out_credit),
    .mesh_link_up(mesh_link_up),
    .mesh_peer_up(mesh_peer_up),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_req_write(cfg_req_write),
    .cfg_req_node(cfg_req_node),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_ring_up(cfg_ring_up),
    .fbus_in(fbus_in),
    .fbus_out(fbus_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef ERS_CLUSTER_PORTS

  // port models
  for (genvar s = 0; s < 8; s++) begin : cluster
    ers_cluster_model #(.STOP(s)) model (
      .clock(ring_clk),
      .active(active),
      .inj_valid(cl_inj_valid[s]),
      .inj_ready(cl_inj_ready[s]),
      .inj_flit(cl_inj_flit[s]),
      .ej_valid(cl_ej_valid[s]),
      .ej_ready(cl_ej_ready[s]),
      .ej_flit(cl_ej_flit[s]),
      .rep_valid(cl_rep_valid[s]),
      .rep_ready(cl_rep_ready[s]),
      .rep_tid(cl_rep_tid[s]),
      .rep_shared(cl_rep_shared[s]),
      .rep_dirty(cl_rep_dirty[s]),
      .rep_data_valid(cl_rep_data_valid[s]),
      .rep_retry(cl_rep_retry[s]),
      .rep_data(cl_rep_data[s]),
      .ring_up(cl_ring_up[s])
    );
  end

  ers_mesh_model mesh (
    .clock(ring_clk),
    .active(active),
    .in_flit(mesh_in_flit),
    .in_valid(mesh_in_valid),
    .in_credit(mesh_in_credit),
    .out_flit(mesh_out_flit),
    .out_valid(mesh_out_valid),
    .out_credit(mesh_out_credit),
    .link_up(mesh_link_up),
    .peer_up(mesh_peer_up)
  );

  ers_cfg_model cfg_master (
    .clock(ring_clk),
    .active(active),
    .req_valid(cfg_req_valid),
    .req_ready(cfg_req_ready),
    .req_write(cfg_req_write),
    .req_node(cfg_req_node),
    .req_addr(cfg_req_addr),
    .req_wdata(cfg_req_wdata),
    .rsp_valid(cfg_rsp_valid),
    .rsp_ready(cfg_rsp_ready),
    .rsp_rdata(cfg_rsp_rdata),
    .rsp_error(cfg_rsp_error),
    .ring_up(cfg_ring_up)
  );

  // ring port rules, reset and watchdog
  int up_run = 0;
  int down_run = 0;
  int reset_run = 0;
  int release_run = 0;
  bit purged = 0;
  bit cfg_up_last = 0;
  bit ring_up;
  int fail_countdown = 0;
  logic [7:0] up_last = '0;
  logic [7:0] rep_ready_last = '0;
  logic [7:0] inj_ready_last = '0;
  logic [3:0] pin_history = '0;
  bit leaf_reset;

  always @(posedge ring_clk) begin
    if (active) begin
      if (cl_ring_up != 8'h00 && cl_ring_up != 8'hff)
        fail($sformatf("cl_ring_up %02x differs between stops", cl_ring_up));
      ring_up = cl_ring_up[0];
      for (int s = 0; s < 8; s++) begin
        if (!cl_ring_up[s] && cl_inj_ready[s]) fail($sformatf("cl%0d_inj_ready high in reset", s));
        if (!cl_ring_up[s] && cl_ej_valid[s]) fail($sformatf("cl%0d_ej_valid high in reset", s));

        // the reply and inject channels close a cycle before cl_ring_up falls
        if (rep_ready_last[s] != (up_last[s] && cl_ring_up[s]))
          fail($sformatf("cl%0d_rep_ready %0b in the cycle before cl_ring_up %0b", s, rep_ready_last[s], cl_ring_up[s]));
        if (inj_ready_last[s] && !cl_ring_up[s]) fail($sformatf("cl%0d_inj_ready high in the cycle before cl_ring_up fell", s));
      end
      up_last = cl_ring_up;
      rep_ready_last = cl_rep_ready;
      inj_ready_last = cl_inj_ready;
      if (!cfg_ring_up && (cfg_req_ready || cfg_rsp_valid)) fail("configuration port active while cfg_ring_up is low");
      if (!mesh_link_up && (mesh_out_valid || mesh_in_credit)) fail("mesh port active while mesh_link_up is low");

      // The leaf reset registers feed the stops, the bridge and the injector. They follow the pin
      // sampled four edges before (two in test_mode), and no port may take a transfer while they are low.
      leaf_reset = test_mode ? !pin_history[1] : !pin_history[3];
      if (leaf_reset) begin
        if ((cl_inj_valid & cl_inj_ready) != '0 || (cl_rep_valid & cl_rep_ready) != '0)
          fail($sformatf("cluster transfer taken while the tiles' reset inputs are low (inject %02x, reply %02x)",
                         cl_inj_valid & cl_inj_ready, cl_rep_valid & cl_rep_ready));
        if (cfg_req_ready) fail("cfg_req_ready high while the injector's reset input is low");
        if (mesh_link_up) fail("mesh_link_up high while the bridge's reset input is low");
      end

      if (ring_up) begin
        up_run++;
        down_run = 0;
      end else begin
        down_run++;
        up_run = 0;
      end
      if (up_run > 3 && (!cfg_ring_up || (!mesh_link_up && !leaf_reset)))
        fail($sformatf("cfg_ring_up %0b mesh_link_up %0b with the ring out of reset", cfg_ring_up, mesh_link_up));
      if (down_run > 3 && (cfg_ring_up || mesh_link_up))
        fail($sformatf("cfg_ring_up %0b mesh_link_up %0b with the ring in reset", cfg_ring_up, mesh_link_up));

      // in-flight work is lost once the reset has acted
      if (!ring_up && !purged) begin
        ring_reset_purge();
        purged = 1;
      end
      if (ring_up) purged = 0;

      // first cycle after a reset
      if (up_run == 1) begin
        for (int s = 0; s < 8; s++) begin
          if (!cl_inj_ready[s]) fail($sformatf("cl%0d_inj_ready low in the first cycle after the ring reset", s));
        end
      end
      if (cfg_ring_up && !cfg_up_last && !cfg_req_ready)
        fail("cfg_req_ready low in the first cycle after the ring reset");
      cfg_up_last = cfg_ring_up;

      if (!ring_rst_n) reset_run++;
      else reset_run = 0;
      if (reset_run > 12 && ring_up) fail("ring reset held 12 cycles has not acted");
      if (ring_rst_n && !ring_up) release_run++;
      else release_run = 0;
      if (release_run > 12) fail("ring still in reset 12 cycles after ring_rst_n rose");
    end
    pin_history = {pin_history[2:0], ring_rst_n};

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test, watchdog_limit));
      fail_countdown = 100;
    end
    if (errors > 0 && !keep_going) fail_countdown++;
    if (fail_countdown > 20) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
      $finish;
    end
  end

  // fabric bus stimulus and check
  logic [287:0] fabric_history [32];
  longint fabric_cycle = 0;
  bit fabric_toggle = 0;
  bit fabric_reset_cmd = 1;
  int fabric_phase = 1;
  longint fabric_edge = 0;
  logic [7:0] fabric_candidates = '0;
  logic [287:0] fabric_seen;
  logic [287:0] fabric_next;
  logic [287:0] fabric_expected;
  longint fabric_checked = 0;

  initial begin
    for (int i = 0; i < 32; i++) fabric_history[i] = '0;
  end

  // the fabric bus has its own generator, so that ring traffic does not depend on the clock phases
  longint unsigned fabric_rng = 64'h6a09_e667_f3bc_c908;

  function automatic logic [63:0] fabric_random();
    longint unsigned z;
    fabric_rng = fabric_rng + 64'h9e37_79b9_7f4a_7c15;
    z = fabric_rng;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [287:0] fabric_old(longint back);
    return fabric_history[(fabric_cycle - back) % 32];
  endfunction

  always @(posedge fabric_clk) begin
    fabric_seen = fbus_out;
    case (fabric_phase)
      1: begin
        if (fabric_cycle >= fabric_edge + 8 && fabric_seen != '0)
          fail($sformatf("fbus_out %072x not zero in fabric reset", fabric_seen));
        else if (fabric_edge > 0 && fabric_cycle > fabric_edge && fabric_seen != '0 && fabric_seen != fabric_old(4))
          fail("fbus_out neither zero nor the bus value at the fabric reset");
      end
      2: begin
        for (int j = 0; j < 8; j++) begin
          fabric_expected = fabric_cycle - 4 >= fabric_edge + j ? fabric_old(4) : '0;
          if (fabric_candidates[j] && fabric_seen != fabric_expected) fabric_candidates[j] = 1'b0;
        end
        if (fabric_candidates == '0) begin
          fail($sformatf("fbus_out %072x after the fabric reset is neither zero nor fbus_in of three cycles before", fabric_seen));
          fabric_phase = 3;
        end else if (fabric_cycle >= fabric_edge + 14) begin
          if ($countones(fabric_candidates) != 1) fail("fbus_out after the fabric reset does not settle to one latency");
          fabric_phase = 3;
        end
      end
      3: begin
        fabric_checked++;
        if (fabric_seen != fabric_old(4))
          fail($sformatf("fbus_out %072x, expected fbus_in of three fabric cycles before %072x", fabric_seen, fabric_old(4)));
      end
      default: ;
    endcase

    if (fabric_reset_cmd && fabric_rst_n) begin
      fabric_rst_n <= 1'b0;
      fabric_edge = fabric_cycle;
      fabric_phase = 1;
    end else if (!fabric_reset_cmd && !fabric_rst_n) begin
      fabric_rst_n <= 1'b1;
      fabric_edge = fabric_cycle;
      fabric_candidates = 8'b0111_1110;
      fabric_phase = 2;
    end

    fabric_next = fabric_toggle ? ~fbus_in : 288'({fabric_random(), fabric_random(), fabric_random(), fabric_random(), fabric_random()});
    fbus_in <= fabric_next;
    fabric_history[fabric_cycle % 32] = fabric_next;
    fabric_cycle++;
  end

  // common steps
  task automatic cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic cfg_access(input bit write, input int node, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output longint latency);
    cfg_req_t request;
    cfg_rsp_t response;
    int id;
    int waited;
    id = cfg_next_id;
    cfg_next_id++;
    request.id = id;
    request.write = write;
    request.node = 4'(node);
    request.addr = addr;
    request.wdata = wdata;
    cfg_q.push_back(request);
    waited = 0;
    while (!cfg_done.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("cfg: no response to %s node %0d address %02x", write ? "write" : "read", node, addr));
        rdata = '0;
        error = 1'b1;
        latency = 0;
        return;
      end
    end
    response = cfg_done[id];
    cfg_done.delete(id);
    if (response.lost) fail($sformatf("cfg: request to node %0d address %02x lost to a ring reset", node, addr));
    rdata = response.rdata;
    error = response.error;
    latency = response.latency;
  endtask

  task automatic cfg_read(input int node, input logic [7:0] addr, output logic [31:0] rdata);
    bit error;
    longint latency;
    cfg_access(0, node, addr, '0, rdata, error, latency);
    if (error) fail($sformatf("cfg: read of node %0d address %02x returned an error", node, addr));
  endtask

  task automatic cfg_expect(input int node, input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    cfg_read(node, addr, rdata);
    if (rdata !== expected)
      fail($sformatf("cfg: %s (node %0d address %02x) read %08x, expected %08x", what, node, addr, rdata, expected));
  endtask

  task automatic cfg_write(input int node, input logic [7:0] addr, input logic [31:0] wdata, input bit expect_error,
                           input bit compare);
    logic [31:0] rdata;
    bit error;
    longint latency;
    cfg_access(1, node, addr, wdata, rdata, error, latency);
    if (error != expect_error)
      fail($sformatf("cfg: write %08x to node %0d address %02x gave error %0b, expected %0b", wdata, node, addr, error, expect_error));
    if (compare && !error && rdata !== wdata)
      fail($sformatf("cfg: write %08x to node %0d address %02x acknowledged with %08x", wdata, node, addr, rdata));
  endtask

  task automatic set_control(input int s, input logic [3:0] value);
    cfg_write(s, A_CONTROL, 32'(value), 0, 1);
    if (value[3:2] == 2'd0 && reg_control[s][3:2] != 2'd0) dir_certain[s] = 1'b0;
    reg_control[s] = value;
  endtask

  task automatic wait_inflight_zero(input int s);
    logic [31:0] rdata;
    for (int i = 0; i < 60; i++) begin
      cfg_read(s, A_INFLIGHT, rdata);
      if (rdata == '0) return;
      cycles(10);
    end
    fail($sformatf("INFLIGHT of stop %0d never read zero", s));
  endtask

  // procedure for clearing the cluster-present bit
  task automatic mark_absent(input int s);
    set_control(s, {reg_control[s][3:2], 2'b01});
    wait_inflight_zero(s);
    set_control(s, {reg_control[s][3:2], 2'b00});
  endtask

  task automatic set_range(input int s, input int first, input int count, input bit expect_error);
    cfg_write(s, A_ID_RANGE, 32'((count << 8) | first), expect_error, 1);
    if (!expect_error) begin
      reg_first[s] = 5'(first);
      reg_count[s] = 5'(count);
    end
  endtask

  task automatic check_error_registers();
    for (int s = 0; s < 8; s++) cfg_expect(s, A_ERROR, 32'(error_expected[s]), $sformatf("ERROR of stop %0d", s));
    cfg_expect(BRIDGE, A_ERROR, 32'(bridge_error_expected), "bridge status");
  endtask

  task automatic check_idle_registers();
    for (int s = 0; s < 8; s++) cfg_expect(s, A_INFLIGHT, 32'h0, $sformatf("INFLIGHT of stop %0d with the ring quiet", s));
  endtask

  task automatic clear_errors();
    for (int s = 0; s < 8; s++) begin
      cfg_write(s, A_ERROR, 32'h7f, 0, 0);
      error_expected[s] = '0;
    end
    cfg_write(BRIDGE, A_ERROR, 32'h7, 0, 0);
    bridge_error_expected = '0;
    for (int s = 0; s < 8; s++) cfg_expect(s, A_ERROR, 32'h0, $sformatf("ERROR of stop %0d after clearing", s));
    cfg_expect(BRIDGE, A_ERROR, 32'h0, "bridge status after clearing");
  endtask

  task automatic generators_off();
    for (int n = 0; n < 9; n++) gen_mode[n] = GEN_OFF;
  endtask

  task automatic random_traffic(input int rate, input int snoop_rate);
    for (int n = 0; n < 9; n++) begin
      gen_mode[n] = GEN_RANDOM;
      gen_rate[n] = rate;
      gen_snoop_rate[n] = n < 8 ? snoop_rate : 0;
    end
  endtask

  function automatic bit ring_quiet();
    if (cl_inj_valid != '0 || mesh_in_valid) return 0;
    for (int n = 0; n < 9; n++) begin
      if (offers_waiting(n) > 0) return 0;
    end
    for (int s = 0; s < 8; s++) begin
      if (reply_list[s].size() > 0) return 0;
    end
    return outstanding() == 0;
  endfunction

  task automatic drain(input int limit);
    int waited;
    generators_off();
    waited = 0;
    while (!ring_quiet()) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: traffic still outstanding after %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
    cycles(30);
    drop_may_lose();
    if (outstanding() != 0) report_outstanding();
    if (mesh_link_up && mesh_peer_up && mesh_credit_level != 6)
      fail($sformatf("mesh partner holds %0d credits for the bridge's 6 free entries with the ring quiet", mesh_credit_level));
  endtask

  task automatic wait_snoops_done(input int limit);
    int waited;
    waited = 0;
    while (snoops.size() > 0 || cl_inj_valid != '0 || offers_waiting(0) + offers_waiting(1) + offers_waiting(2) + offers_waiting(3)
           + offers_waiting(4) + offers_waiting(5) + offers_waiting(6) + offers_waiting(7) > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("broadcasts outstanding after %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic ring_reset(input int length);
    ring_rst_n <= 1'b0;
    cycles(length);
    ring_rst_n <= 1'b1;
    for (int i = 0; i < 16 && cl_ring_up != 8'hff; i++) cycles(1);
  endtask

  function automatic flit_t unicast_to(int node, int dest);
    return make_flit(urand(2) == 0 ? T_REQ : T_RSP, dest, urand(16), urand(32), new_tag(node), rand128());
  endfunction

  function automatic flit_t snoop_from(int node, logic [127:0] data);
    return make_flit(T_SNOOP, urand(16), urand(16), urand(32), new_tag(node), data);
  endfunction

  function automatic int largest_lap();
    int largest;
    largest = 0;
    for (int n = 0; n < 9; n++) largest = max_lap_seen[n] > largest ? max_lap_seen[n] : largest;
    return largest;
  endfunction

  function automatic longint total_delivered(int skip);
    longint total;
    total = 0;
    for (int n = 0; n < 9; n++) begin
      if (n != skip) total += delivered_count[n];
    end
    return total;
  endfunction

  function automatic snoop_plan_t prompt_plan();
    snoop_plan_t plan;
    plan = '0;
    for (int k = 0; k < 8; k++) plan.reply[k] = random_reply(1'b0);
    return plan;
  endfunction

  function automatic int snoop_id(int node, logic [15:0] tag);
    int key;
    key = key_of(node, tag);
    return snoops.exists(key) ? snoops[key].id : -2;
  endfunction

  task automatic wait_snoop_id(input int node, input logic [15:0] tag, output int id);
    int key;
    key = key_of(node, tag);
    id = -2;
    for (int w = 0; w < 400; w++) begin
      if (snoops.exists(key) && snoops[key].id >= 0) begin
        id = snoops[key].id;
        return;
      end
      cycles(1);
    end
  endtask

  task automatic release_reply(input int s, input int tid);
    foreach (reply_list[s][i]) begin
      if (reply_list[s][i].due == NEVER && (tid < 0 || reply_list[s][i].tid == 5'(tid))) reply_list[s][i].due = cycle;
    end
  endtask

  task automatic wait_copies(input int s, input int count, input int limit);
    int waited;
    waited = 0;
    while (reply_list[s].size() < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stop %0d received %0d of %0d snoop copies", s, reply_list[s].size(), count));
        return;
      end
    end
  endtask

  // runs
  task automatic run_workload();
    real window_ns;
    real figure;
    real rate;
    real start_ns;
    real lowest;
    int lowest_stop;
    int lowest_dir;
    int snoop_every;
    int schedule_file;
    longint mesh_sent_start;
    longint no_credit_start;
    longint mesh_got_start;
    longint offered_start [9];
    lap_allowed = 1;
    gen_late_rate = 0;
    gen_prompt_max = 0;
    gen_dirty_rate = 300;
    if (!$value$plusargs("snoop_every=%d", snoop_every)) snoop_every = 24;

    // slot schedule of the data
    schedule_file = $fopen("tests/cases/virus.hex", "r");
    if (schedule_file == 0) begin
      fail("tests/cases/virus.hex is missing");
    end else begin
      $fclose(schedule_file);
      for (int i = 0; i < 9 * VIRUS_WORDS; i++) virus_schedule[i] = '0;
      $readmemh("tests/cases/virus.hex", virus_schedule);
      virus_scheduled = 1;
    end

    // Stops 0, 1, 4 and 5 send their SNOOPs clockwise and the others counterclockwise. A passing
    // broadcast takes the slot that four stops would have refilled, and since the bridge originates
    // none, alternating directions leave every stop with more free slots one way than the other,
    // which its strictly alternating cluster cannot fill. This split is the one that balances them.
    for (int s = 0; s < 8; s++) set_control(s, {s % 4 < 2 ? 2'd1 : 2'd2, 2'b11});

    for (int n = 0; n < 9; n++) begin
      gen_mode[n] = GEN_VIRUS;
      gen_snoop_rate[n] = n < 8 ? snoop_every : 0;
    end
    cycles(2000);
    fabric_toggle = 1;
    for (int s = 0; s < 8; s++) passages[s] = '{0, 0};
    window_lo = cycle + 200;
    window_hi = window_lo + 15200;
    account_on = 1;
    cycles(200);
    start_ns = $realtime;
    mesh_sent_start = mesh_sent;
    no_credit_start = mesh_no_credit;
    mesh_got_start = delivered_count[BRIDGE];
    for (int n = 0; n < 9; n++) offered_start[n] = accepted_count[n];
    cycles(15200);
    note($sformatf("mesh in %0d, mesh out %0d in the window, %0d cycles without a credit", mesh_sent - mesh_sent_start,
                   delivered_count[BRIDGE] - mesh_got_start, mesh_no_credit - no_credit_start));
    for (int n = 0; n < 9; n++) begin
      note($sformatf("node %0d injected %0d", n, accepted_count[n] - offered_start[n]));
      if (accepted_count[n] - offered_start[n] < (window_hi - window_lo) / 10)
        fail($sformatf("node %0d injected in under a tenth of the window's cycles", n));
    end
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    note($sformatf("%0d of %0d flits in the window taken in the cycle parity of the slot schedule", virus_matched,
                   virus_checked));
    $display("FIGURE virus_schedule_match %0.3f", real'(virus_matched) / real'(virus_checked > 0 ? virus_checked : 1));
    cycles(300);
    drain(3000);
    account_on = 0;
    window_ns = real'(window_hi - window_lo) * ring_period;
    lowest = 1.0e9;
    lowest_stop = 0;
    lowest_dir = 0;
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 2; d++) begin
        rate = 128.0 * real'(passages[s][d]) / window_ns;
        note($sformatf("stop %0d %s: %0d flits in %0d cycles, %0.3f Gb/s", s, d == 0 ? "cw " : "ccw", passages[s][d],
                       window_hi - window_lo, rate));
        if (rate < lowest) begin
          lowest = rate;
          lowest_stop = s;
          lowest_dir = d;
        end
      end
    end
    if (account_missed > 0) fail($sformatf("%0d flits lapped 31 times and could not be counted", account_missed));
    note($sformatf("lowest: stop %0d %s; %0d combined responses; worst latency %0d cycles; largest lap count %0d",
                   lowest_stop, lowest_dir == 0 ? "cw" : "ccw", combines_done, worst_latency, largest_lap()));
    note($sformatf("fabric cycles checked: %0d", fabric_checked));
    $display("FIGURE stop_gbps %0.3f", lowest);
  endtask

  task automatic stream_window(input int nodes [4], input int count, input int length);
    longint start [4];
    for (int i = 0; i < count; i++) start[i] = delivered_count[nodes[i]];
    cycles(length);
    for (int i = 0; i < count; i++) begin
      if (delivered_count[nodes[i]] - start[i] != length)
        fail($sformatf("stream into node %0d delivered %0d flits in %0d cycles", nodes[i], delivered_count[nodes[i]] - start[i], length));
      else
        note($sformatf("stream into node %0d: %0d flits in %0d cycles", nodes[i], length, length));
    end
  endtask

  // Latency of one flit on an idle ring, for every pair of nodes. For each source the latency
  // less the path's cycles must be one constant, whatever the bridge's own crossing time. A stop
  // is crossed in 2 cycles and every link without the bridge at one end has a link stage.
  function automatic longint path_cycles(int src, int dest, int bridge_crossing);
    bit cw;
    int pos;
    int next;
    longint total;
    cw = route_cw(src, dest);
    pos = position(src);
    total = 0;
    for (int i = 0; i < hops_between(src, dest, cw); i++) begin
      next = step(pos, cw, 1);
      if (pos != 4 && next != 4) total += 1;
      if (i < hops_between(src, dest, cw) - 1) total += next == 4 ? bridge_crossing : 2;
      pos = next;
    end
    return total;
  endfunction

  task automatic check_routes();
    longint latency [9][9];
    longint residual;
    longint low;
    longint high;
    longint first [9];
    int key;
    flit_t f;
    bit fits;
    bit any_fits;
    string row;
    record_delivery = 1;
    for (int s = 0; s < 9; s++) begin
      for (int d = 0; d < 9; d++) begin
        if (d == s) continue;
        f = unicast_to(s, d);
        key = key_of(s, f_tag(f));
        offer(s, f);
        for (int w = 0; w < 200 && !unicast_done_at.exists(key); w++) cycles(1);
        if (!unicast_done_at.exists(key)) begin
          fail($sformatf("route check: flit from node %0d to node %0d not delivered", s, d));
          return;
        end
        latency[s][d] = unicast_done_at[key] - unicast_accepted_at[key];
        cycles(4);
      end
    end
    record_delivery = 0;
    any_fits = 0;
    for (int crossing = 0; crossing < 5; crossing++) begin
      fits = 1;
      for (int s = 0; s < 9; s++) begin
        low = 1000;
        high = -1000;
        for (int d = 0; d < 8; d++) begin
          if (d == s) continue;
          residual = latency[s][d] - path_cycles(s, d, crossing);
          low = residual < low ? residual : low;
          high = residual > high ? residual : high;
        end
        first[s] = low;
        if (high - low > 0) fits = 0;
      end
      low = 1000;
      high = -1000;
      for (int s = 0; s < 8; s++) begin
        residual = latency[s][BRIDGE] - path_cycles(s, BRIDGE, crossing) - first[s];
        low = residual < low ? residual : low;
        high = residual > high ? residual : high;
      end
      if (high - low > 0) fits = 0;
      if (fits) any_fits = 1;
      if (fits && trace) note($sformatf("route latencies fit a bridge crossing of %0d cycles", crossing));
    end
    if (!any_fits || trace) begin
      for (int s = 0; s < 9; s++) begin
        row = "";
        for (int d = 0; d < 9; d++) row = {row, $sformatf(" %3d", d == s ? 0 : latency[s][d])};
        note($sformatf("latency from node %0d:%s", s, row));
      end
    end
    if (!any_fits) fail("unicast latencies on an idle ring do not follow the shorter path for any bridge crossing time");
  endtask

  // Every stop streams unicasts to the node four positions one way (stop 0's or stop 7's to the
  // mesh), so no inject edge register waits on the other direction. Outside the listed runs, as
  // +test=stream +stream_load=cw or ccw, with +starve_limit=N.
  task automatic run_stream_load(input string way);
    bit cw;
    int limit;
    int direction;
    real window_ns;
    real rate;
    real lowest;
    cw = way == "cw";
    direction = cw ? 0 : 1;
    if (!$value$plusargs("starve_limit=%d", limit)) limit = STARVE_LIMIT_RESET;
    watchdog_limit = cycle + 13000;
    lap_allowed = 1;
    for (int s = 0; s < 8; s++) cfg_write(s, A_STARVE, 32'(limit), 0, 1);

    for (int s = 0; s < 8; s++) begin
      gen_mode[s] = GEN_STREAM;
      gen_stream_dest[s] = node_at(step(position(s), cw, 4));
    end
    cycles(1000);
    for (int s = 0; s < 8; s++) passages[s] = '{0, 0};
    window_lo = cycle + 200;
    window_hi = window_lo + 8000;
    account_on = 1;
    cycles(8200);
    drain(3000);
    account_on = 0;

    window_ns = real'(window_hi - window_lo) * ring_period;
    lowest = 1.0e9;
    for (int s = 0; s < 8; s++) begin
      rate = 128.0 * real'(passages[s][direction]) / window_ns;
      note($sformatf("stop %0d %s: %0d flits in %0d cycles, %0.3f Gb/s", s, way, passages[s][direction],
                     window_hi - window_lo, rate));
      lowest = rate < lowest ? rate : lowest;
    end
    if (account_missed > 0) fail($sformatf("%0d flits lapped 31 times and could not be counted", account_missed));
    note($sformatf("STARVE_LIMIT %0d, lowest %0.3f Gb/s, largest lap count %0d", limit, lowest, largest_lap()));
    for (int s = 0; s < 8; s++) cfg_write(s, A_STARVE, 32'(STARVE_LIMIT_RESET), 0, 1);
  endtask

  task automatic run_stream();
    string way;
    if ($value$plusargs("stream_load=%s", way)) begin
      if (way != "cw" && way != "ccw") fail($sformatf("stream_load %s is neither cw nor ccw", way));
      else run_stream_load(way);
      return;
    end
    lap_allowed = 0;
    check_routes();

    // through link stages 0-1 and 6-5-4, into the mesh and out of it
    gen_mode[0] = GEN_STREAM;
    gen_stream_dest[0] = 1;
    gen_mode[1] = GEN_STREAM;
    gen_stream_dest[1] = BRIDGE;
    gen_mode[8] = GEN_STREAM;
    gen_stream_dest[8] = 3;
    gen_mode[6] = GEN_STREAM;
    gen_stream_dest[6] = 4;
    cycles(150);
    stream_window('{1, BRIDGE, 3, 4}, 4, 700);
    drain(500);

    // both directions through the bridge
    gen_mode[2] = GEN_STREAM;
    gen_stream_dest[2] = 5;
    gen_mode[5] = GEN_STREAM;
    gen_stream_dest[5] = 2;
    cycles(150);
    stream_window('{5, 2, 0, 0}, 2, 700);
    drain(500);

    // two streams into each cluster, one from each neighbor, share its eject channel
    lap_allowed = 1;
    for (int d = 0; d < 8; d++) begin
      int west;
      int east;
      west = node_at(step(position(d), 0, 1));
      east = node_at(step(position(d), 1, 1));
      gen_mode[west] = GEN_STREAM;
      gen_stream_dest[west] = d;
      gen_mode[east] = GEN_STREAM;
      gen_stream_dest[east] = d;
      cycles(80);
      eject_log.delete();
      log_node = d;
      cycles(150);
      log_node = -1;
      check_shared_eject(d, west, eject_log, 150);
      drain(2000);
    end
  endtask

  task automatic check_shared_eject(input int node, input int clockwise_source, input int sources [$], input int length);
    int from_clockwise;
    int run;
    int longest;
    from_clockwise = 0;
    run = 0;
    longest = 0;
    foreach (sources[i]) begin
      if (sources[i] == clockwise_source) from_clockwise++;
      run = i > 0 && sources[i] == sources[i - 1] ? run + 1 : 1;
      longest = run > longest ? run : longest;
    end
    if (sources.size() < length - 2 || from_clockwise < sources.size() * 2 / 5 || from_clockwise > sources.size() * 3 / 5 || longest > 4)
      fail($sformatf("cluster %0d took %0d flits in %0d cycles, %0d of them clockwise, at most %0d in a row from one side",
                     node, sources.size(), length, from_clockwise, longest));
  endtask

  // A SNOOP of stop 3 waits at stop 2's counterclockwise head for an ejection slot, and a stream from
  // stop 4 to stop 1 backs up behind it into stop 3, whose own flit starves and takes the token with no
  // credit. The holder keeps the token until it has injected, so stop 0, downstream of the block, must
  // start no counterclockwise injection until the block ends, and stop 3 injects within one hold after
  // it. Stop 4's STARVE_LIMIT is raised to 255 so that the stream's source does not take the token first.
  localparam int STARVE_BLOCK_BOUND = TOKEN_WAIT + 20 + HOLDER_CREDIT_WAIT + 20;

  task automatic starve_behind_block();
    flit_t f;
    flit_t snoop;
    flit_t other;
    int key;
    longint baseline;
    longint released;
    lap_allowed = 1;
    set_control(3, 4'b1011);
    cfg_write(4, A_STARVE, 32'd255, 0, 1);
    ej_stall[2] = 1'b1;
    for (int i = 0; i < 5; i++) offer(3, unicast_to(3, 2));
    cycles(40);
    snoop = snoop_from(3, rand128());
    plans[key_of(3, f_tag(snoop))] = prompt_plan();
    offer(3, snoop);
    cycles(20);
    baseline = delivered_count[1];
    gen_mode[4] = GEN_STREAM;
    gen_stream_dest[4] = 1;
    cycles(80);
    if (delivered_count[1] != baseline)
      fail($sformatf("stream from stop 4 delivered %0d flits past a SNOOP waiting at stop 2", delivered_count[1] - baseline));
    f = unicast_to(3, 1);
    key = key_of(3, f_tag(f));
    offer(3, f);
    while (!unicasts.exists(key)) cycles(1);
    cycles(60);
    other = unicast_to(0, 7);
    offer(0, other);
    cycles(60);
    if (finished_at.exists(key_of(0, f_tag(other))))
      fail("stop 0 injected counterclockwise while stop 3 held the token behind a blocked stream");
    ej_stall[2] = 1'b0;
    released = cycle;
    for (int w = 0; w < 600 && unicasts.exists(key); w++) cycles(1);
    note($sformatf("stop 3 behind a blocked stream: injection delivered %0d cycles after the block ended", cycle - released));
    if (unicasts.exists(key) || cycle - released > STARVE_BLOCK_BOUND)
      fail($sformatf("stop 3's starved injection delivered %0d cycles after the stream ahead of it moved again, bound %0d",
                     cycle - released, STARVE_BLOCK_BOUND));
    gen_mode[4] = GEN_OFF;
    drain(1000);
    set_control(3, 4'b0011);
    cfg_write(4, A_STARVE, 32'd8, 0, 1);
  endtask

  // Each stop in turn injects into a stream from its upstream neighbor to its downstream neighbor, in
  // each direction, so that every stop direction starves, takes the token and must inject.
  task automatic starve_each_stop(input int bound);
    flit_t f;
    int key;
    int upstream;
    int downstream;
    longint accepted;
    string name;
    for (int way = 1; way >= 0; way--) begin
      if (way == 1) name = "clockwise";
      else name = "counterclockwise";
      for (int s = 0; s < 8; s++) begin
        upstream = node_at(step(position(s), way == 0, 1));
        downstream = node_at(step(position(s), way == 1, 1));
        gen_mode[upstream] = GEN_STREAM;
        gen_stream_dest[upstream] = downstream;
        cycles(20);
        f = unicast_to(s, node_at(step(position(s), way == 1, 2)));
        key = key_of(s, f_tag(f));
        offer(s, f);
        while (!unicasts.exists(key)) cycles(1);
        accepted = unicasts[key].accepted;
        for (int w = 0; w < bound + 200 && unicasts.exists(key); w++) cycles(1);
        if (unicasts.exists(key) || cycle - accepted > bound + 20)
          fail($sformatf("stop %0d injecting %s into a stream from node %0d: delivered %0d cycles after it was accepted, bound %0d plus 20",
                         s, name, upstream, cycle - accepted, bound));
        gen_mode[upstream] = GEN_OFF;
        drain(600);
      end
    end
  endtask

  // Below its STARVE_LIMIT a stop's injection yields to every passing flit, so in a stream of one flit
  // per cycle it waits the whole limit before it takes the token. Stops 1 and 5 are tested in both
  // directions with a limit of 100.
  localparam int RAISED_LIMIT = 100;

  task automatic starve_at_raised_limit();
    flit_t f;
    int key;
    int upstream;
    int downstream;
    int stops [2] = '{1, 5};
    longint accepted;
    longint latency;
    int bound;
    string name;
    bound = RAISED_LIMIT + 9 * (TOKEN_WAIT + HOLDER_CREDIT_WAIT);
    foreach (stops[i]) begin
      for (int way = 1; way >= 0; way--) begin
        if (way == 1) name = "clockwise";
        else name = "counterclockwise";
        upstream = node_at(step(position(stops[i]), way == 0, 1));
        downstream = node_at(step(position(stops[i]), way == 1, 1));
        cfg_write(stops[i], A_STARVE, 32'(RAISED_LIMIT), 0, 1);
        gen_mode[upstream] = GEN_STREAM;
        gen_stream_dest[upstream] = downstream;
        cycles(20);
        f = unicast_to(stops[i], node_at(step(position(stops[i]), way == 1, 2)));
        key = key_of(stops[i], f_tag(f));
        offer(stops[i], f);
        while (!unicasts.exists(key)) cycles(1);
        accepted = unicasts[key].accepted;
        for (int w = 0; w < bound + 200 && unicasts.exists(key); w++) cycles(1);
        latency = cycle - accepted;
        if (unicasts.exists(key) || latency > bound + 20)
          fail($sformatf("stop %0d with STARVE_LIMIT %0d injecting %s into a stream: delivered %0d cycles after it was accepted, bound %0d plus 20",
                         stops[i], RAISED_LIMIT, name, latency, bound));
        else if (latency < RAISED_LIMIT)
          fail($sformatf("stop %0d with STARVE_LIMIT %0d injected %s ahead of a passing stream %0d cycles after acceptance",
                         stops[i], RAISED_LIMIT, name, latency));
        else
          note($sformatf("stop %0d with STARVE_LIMIT %0d, %s: delivered %0d cycles after acceptance", stops[i], RAISED_LIMIT,
                         name, latency));
        gen_mode[upstream] = GEN_OFF;
        drain(600);
        cfg_write(stops[i], A_STARVE, 32'd8, 0, 1);
      end
    end
  endtask

  task automatic run_starve();
    int key;
    longint accepted;
    longint latency;
    longint worst;
    int bound;
    longint baseline [9];
    flit_t f;
    bound = STARVE_LIMIT_RESET + 9 * (TOKEN_WAIT + HOLDER_CREDIT_WAIT);
    lap_allowed = 0;

    // A mesh stream passes stops 4 and 5 clockwise (then 3 and 2 counterclockwise). The second
    // stop injects once, which leaves the first stop's counter at one, and the first stop waits.
    for (int leg = 0; leg < 2; leg++) begin
      int starved;
      int neighbor;
      int target;
      starved = leg == 0 ? 4 : 3;
      neighbor = leg == 0 ? 5 : 2;
      target = leg == 0 ? 6 : 1;
      gen_mode[BRIDGE] = GEN_STREAM;
      gen_stream_dest[BRIDGE] = leg == 0 ? 7 : 0;
      cycles(100);
      worst = 0;
      for (int i = 0; i < 8; i++) begin
        offer(neighbor, unicast_to(neighbor, target));
        cycles(40);
        f = unicast_to(starved, target);
        key = key_of(starved, f_tag(f));
        offer(starved, f);
        while (!unicasts.exists(key)) cycles(1);
        accepted = unicasts[key].accepted;
        for (int w = 0; w < bound + 200 && unicasts.exists(key); w++) cycles(1);
        latency = cycle - accepted;
        if (latency > worst) worst = latency;
        if (unicasts.exists(key) || latency > bound + 20)
          fail($sformatf("injection at stop %0d delivered %0d cycles after it was accepted; bound %0d plus 20 for transit",
                         starved, latency, bound));
      end
      note($sformatf("starved injection at stop %0d: worst %0d cycles from acceptance to delivery, bound %0d + transit",
                     starved, worst, bound));

      // while the stop waits, its injection queue and edge register take five flits and the sixth waits
      offer(neighbor, unicast_to(neighbor, target));
      cycles(40);
      baseline[starved] = accepted_count[starved];
      for (int i = 0; i < 6; i++) offer(starved, unicast_to(starved, target));
      cycles(8);
      if (accepted_count[starved] - baseline[starved] != 5)
        fail($sformatf("stop %0d took %0d of six flits while its injection waited, not five", starved,
                       accepted_count[starved] - baseline[starved]));
      drain(600);
    end

    starve_behind_block();
    starve_each_stop(bound);
    starve_at_raised_limit();

    // every stop waits to inject into a saturated direction, clockwise and then counterclockwise
    lap_allowed = 1;
    worst_latency = 0;
    for (int way = 1; way >= 0; way--) begin
      for (int n = 0; n < 9; n++) begin
        gen_mode[n] = GEN_STREAM;
        gen_stream_dest[n] = node_at(step(position(n), way == 1, 4));
        baseline[n] = delivered_count[n];
      end
      cycles(1200);
      drain(3000);
      for (int n = 0; n < 9; n++) begin
        if (delivered_count[n] - baseline[n] < 60)
          fail($sformatf("node %0d received only %0d flits with every stop injecting %s", n, delivered_count[n] - baseline[n],
                         way == 1 ? "clockwise" : "counterclockwise"));
      end
    end

    // and into both directions
    for (int n = 0; n < 9; n++) begin
      gen_mode[n] = GEN_VIRUS;
      gen_snoop_rate[n] = 0;
      baseline[n] = accepted_count[n];
    end
    cycles(1000);
    for (int n = 0; n < 9; n++) begin
      if (accepted_count[n] - baseline[n] < 100)
        fail($sformatf("node %0d injected only %0d flits in 1000 cycles with both directions saturated", n, accepted_count[n] - baseline[n]));
    end
    drain(3000);
    if (worst_latency > 5 * bound + 100)
      fail($sformatf("with every stop injecting a flit took %0d cycles, more than five waits of %0d", worst_latency, bound));
    note($sformatf("every stop injecting: worst acceptance to delivery %0d cycles", worst_latency));
  endtask

  // One broadcast of stop 7, clockwise on an idle ring, with stop 2's reply merged as given. A reply
  // can also be put on stop 2's cl_rep_* a given number of cycles after stop 0 takes its copy, and
  // stop 2 then answers its own copy only if told to. Returns the cycles from stop 0's copy to the
  // combined response.
  task automatic timed_broadcast(input string what, input int offset, input reply_t placed, input reply_t merged,
                                 input bit answer_copy, output longint took);
    snoop_plan_t plan;
    flit_t f;
    int key;
    f = snoop_from(7, rand128());
    key = key_of(7, f_tag(f));
    plan = prompt_plan();
    plan.reply[2] = merged;
    plan.delay[2] = answer_copy ? 16'd0 : NO_REPLY;
    plans[key] = plan;
    if (offset >= 0)
      placed_replies[key] = '{reference: 0, stop: 2, offset: offset, shared: placed.shared, dirty: placed.dirty,
                              data_valid: placed.data_valid, retry: placed.retry, data: placed.data};
    offer(7, f);
    wait_snoops_done(600);
    took = -1;
    if (!combine_done_at.exists(key) || !copy_taken_at.exists(key * 8) || !copy_taken_at.exists(key * 8 + 2)) begin
      fail($sformatf("%s: broadcast of stop 7 did not complete", what));
      return;
    end
    if (copy_taken_at[key * 8 + 1] - copy_taken_at[key * 8] != 3 || copy_taken_at[key * 8 + 2] - copy_taken_at[key * 8] != 6)
      fail($sformatf("%s: copies taken at stops 0, 1 and 2 in cycles %0d, %0d and %0d, not 3 apart", what,
                     copy_taken_at[key * 8], copy_taken_at[key * 8 + 1], copy_taken_at[key * 8 + 2]));
    took = combine_done_at[key] - copy_taken_at[key * 8];
  endtask

  // Replies of stop 2 placed against the SNOOP and the COMBINE at its merge stage. Stop 0's copy is
  // offered two cycles after the SNOOP's merge-stage cycle there, and the SNOOP reaches stop 2's merge
  // stage two stop crossings and two link stages later, four cycles after that copy. The COMBINE
  // reaches it one lap of 25 cycles after the SNOOP. Stop 2's prompt reply to its own copy is taken
  // eight cycles after stop 0's copy.
  localparam int SNOOP_AT_2 = 4;
  localparam int COMBINE_AT_2 = SNOOP_AT_2 + 25;

  // An absent cluster's entry is REPLIED with the empty reply from the cycle after its SNOOP, so a
  // reply taken then is dropped. Stop 7 owns the last ID alone for this, and stop 3 is absent.
  task automatic absent_reply();
    snoop_plan_t plan;
    reply_t placed;
    flit_t f;
    int key;
    mark_absent(3);
    set_control(7, 4'b0101);
    wait_inflight_zero(7);
    set_range(7, DEPTH - 1, 1, 0);
    set_control(7, 4'b0111);
    placed = '{present: 1'b1, shared: 1'b1, dirty: 1'b1, data_valid: 1'b1, retry: 1'b0, data: rand64()};
    f = snoop_from(7, rand128());
    key = key_of(7, f_tag(f));
    plan = prompt_plan();
    plans[key] = plan;
    placed_replies[key] = '{reference: 0, stop: 3, offset: SNOOP_AT_2 + 4, shared: placed.shared, dirty: placed.dirty,
                            data_valid: placed.data_valid, retry: placed.retry, data: placed.data};
    offer(7, f);
    wait_snoops_done(600);
    if (!snoop_ids_seen.exists(key) || snoop_ids_seen[key] != DEPTH - 1)
      fail($sformatf("absent cluster's reply: broadcast of stop 7 had ID %0d, not %0d",
                     snoop_ids_seen.exists(key) ? snoop_ids_seen[key] : -1, DEPTH - 1));
    error_expected[3][E_BAD_REPLY] = 1'b1;
    cfg_expect(3, A_ERROR, 32'h1 << E_BAD_REPLY, "ERROR of stop 3 after a reply of its absent cluster");
    cfg_write(3, A_ERROR, 32'h7f, 0, 0);
    error_expected[3] = '0;
    set_control(7, 4'b0101);
    wait_inflight_zero(7);
    set_range(7, reset_first(7), reset_count(7), 0);
    set_control(7, 4'b0111);
    set_control(3, {reg_control[3][3:2], 2'b11});
  endtask

  task automatic reply_timing();
    reply_t stale;
    reply_t early;
    reply_t late;
    reply_t none;
    longint base;
    longint again;
    longint took;
    record_delivery = 1;
    set_control(7, 4'b0111);
    none = '0;
    stale = '{present: 1'b1, shared: 1'b1, dirty: 1'b1, data_valid: 1'b1, retry: 1'b1, data: rand64()};
    early = '{present: 1'b1, shared: 1'b0, dirty: 1'b1, data_valid: 1'b1, retry: 1'b0, data: rand64()};
    late = '{present: 1'b1, shared: 1'b1, dirty: 1'b0, data_valid: 1'b1, retry: 1'b0, data: rand64()};
    timed_broadcast("reference", -1, none, late, 1'b1, base);

    // taken as the SNOOP is at stop 2's merge stage, while the entry is IDLE, so it is dropped and the
    // reply to the copy is merged
    timed_broadcast("reply in the SNOOP's cycle", SNOOP_AT_2, stale, late, 1'b1, took);
    if (took != base) fail($sformatf("reply in the SNOOP's cycle: response %0d cycles after the copy, not %0d", took, base));
    error_expected[2][E_BAD_REPLY] = 1'b1;
    cfg_expect(2, A_ERROR, 32'h1 << E_BAD_REPLY, "ERROR of stop 2 after a reply taken as its SNOOP was marked");
    cfg_write(2, A_ERROR, 32'h7f, 0, 0);
    error_expected[2] = '0;

    // taken a cycle later, before the copy reaches the cluster, and stored
    timed_broadcast("reply after the SNOOP's cycle", SNOOP_AT_2 + 1, early, early, 1'b0, took);
    if (took != base) fail($sformatf("reply after the SNOOP's cycle: response %0d cycles after the copy, not %0d", took, base));

    // two cycles ahead of the COMBINE, merged in passing
    timed_broadcast("reply two cycles before the COMBINE", COMBINE_AT_2 - 2, late, late, 1'b0, took);
    if (took != base)
      fail($sformatf("reply two cycles before the COMBINE: response %0d cycles after the copy, not %0d", took, base));

    // one cycle ahead the entry is still SNOOPED at the head, so the COMBINE parks and leaves a cycle late
    timed_broadcast("reply one cycle before the COMBINE", COMBINE_AT_2 - 1, late, late, 1'b0, took);
    if (took != base + 1)
      fail($sformatf("reply one cycle before the COMBINE: response %0d cycles after the copy, not %0d", took, base + 1));

    // in the cycle in which the COMBINE parks and after it, re-entry two cycles after the reply
    timed_broadcast("reply as the COMBINE parks", COMBINE_AT_2, late, late, 1'b0, took);
    if (took != base + 2)
      fail($sformatf("reply as the COMBINE parks: response %0d cycles after the copy, not %0d", took, base + 2));
    timed_broadcast("reply after the COMBINE parked", COMBINE_AT_2 + 1, late, late, 1'b0, took);
    if (took != base + 3)
      fail($sformatf("reply after the COMBINE parked: response %0d cycles after the copy, not %0d", took, base + 3));

    // a second reply for the ID a cycle after stop 2's own, which is still being written, is dropped
    timed_broadcast("second reply in the next cycle", SNOOP_AT_2 + 5, stale, late, 1'b1, took);
    if (took != base)
      fail($sformatf("second reply in the next cycle: response %0d cycles after the copy, not %0d", took, base));
    error_expected[2][E_BAD_REPLY] = 1'b1;
    cfg_expect(2, A_ERROR, 32'h1 << E_BAD_REPLY, "ERROR of stop 2 after a second reply in the next cycle");
    cfg_write(2, A_ERROR, 32'h7f, 0, 0);
    error_expected[2] = '0;

    absent_reply();

    timed_broadcast("reference again", -1, none, late, 1'b1, again);
    if (again != base) fail($sformatf("reference broadcast took %0d cycles, then %0d", base, again));
    note($sformatf("reply timing: combined response %0d cycles after stop 0's copy", base));
    cfg_expect(2, A_HOLD, 32'h0, "HOLD_CYCLES of stop 2 with parked COMBINEs only");
    cfg_expect(2, A_ERROR, 32'h0, "ERROR of stop 2 after the reply timing cases");
    set_control(7, 4'b0011);
    record_delivery = 0;
  endtask

  // Stop 6 has a clockwise COMBINE replied behind an older unreplied one, and a counterclockwise
  // COMBINE replied six cycles later. A clockwise stream and a STARVE_LIMIT of 255 keep the clockwise
  // one parked, and the counterclockwise one, of another ID, must re-enter on its own direction at once.
  // The IDs are the first of stops 0 and 1, 0 and 4. The reply reaches the table two cycles after it
  // is taken, and the way back to stop 1 is six nodes, about 20 cycles in all.
  localparam int CROSSED_BOUND = 60;

  task automatic crossed_reentry();
    flit_t older;
    flit_t held;
    flit_t free_flit;
    snoop_plan_t plan;
    longint released;
    int held_id;
    int free_id;
    set_control(7, 4'b0111);
    set_control(0, 4'b0111);
    set_control(1, 4'b1011);
    cfg_write(6, A_STARVE, 32'd255, 0, 1);
    older = snoop_from(7, rand128());
    plan = prompt_plan();
    plan.delay[6] = HOLD_REPLY;
    plans[key_of(7, f_tag(older))] = plan;
    offer(7, older);
    cycles(60);
    held = snoop_from(0, rand128());
    plan = prompt_plan();
    plan.delay[6] = HOLD_REPLY;
    plans[key_of(0, f_tag(held))] = plan;
    offer(0, held);
    free_flit = snoop_from(1, rand128());
    plan = prompt_plan();
    plan.delay[6] = HOLD_REPLY;
    plans[key_of(1, f_tag(free_flit))] = plan;
    offer(1, free_flit);
    cycles(100);
    held_id = snoop_id(0, f_tag(held));
    free_id = snoop_id(1, f_tag(free_flit));
    if (held_id != 0 || free_id != 4 || !snoops.exists(key_of(7, f_tag(older))))
      fail($sformatf("crossed re-entry: broadcasts of stops 0 and 1 had IDs %0d and %0d, not 0 and 4", held_id, free_id));
    gen_mode[5] = GEN_STREAM;
    gen_stream_dest[5] = 0;
    cycles(40);
    release_reply(6, held_id);
    cycles(6);
    release_reply(6, free_id);
    released = cycle;
    for (int w = 0; w < 200 && snoops.exists(key_of(1, f_tag(free_flit))); w++) cycles(1);
    note($sformatf("crossed re-entry: counterclockwise combined response %0d cycles after the replies", cycle - released));
    if (snoops.exists(key_of(1, f_tag(free_flit))) || cycle - released > CROSSED_BOUND)
      fail($sformatf("counterclockwise COMBINE at stop 6 returned %0d cycles after its reply, bound %0d, with a clockwise one held",
                     cycle - released, CROSSED_BOUND));
    if (!snoops.exists(key_of(0, f_tag(held))))
      fail("clockwise COMBINE at stop 6 re-entered ahead of a stream with STARVE_LIMIT 255");
    gen_mode[5] = GEN_OFF;
    release_reply(6, -1);
    wait_snoops_done(1000);
    cfg_write(6, A_STARVE, 32'd8, 0, 1);
    for (int s = 0; s < 8; s++) set_control(s, 4'b0011);
  endtask

  task automatic run_late_reply();
    snoop_plan_t plan;
    flit_t parked [8][2];
    logic [31:0] hold;
    lap_allowed = 1;
    reply_timing();

    // three combines held at stop 5 by its late replies
    for (int s = 0; s < 3; s++) begin
      flit_t f;
      f = snoop_from(s, rand128());
      plan = prompt_plan();
      plan.delay[5] = 16'd120;
      plans[key_of(s, f_tag(f))] = plan;
      offer(s, f);
    end
    wait_snoops_done(800);
    for (int s = 0; s < 8; s++) begin
      cfg_read(s, A_HOLD, hold);
      if (s == 5 && (hold == 0 || hold > 200)) fail($sformatf("HOLD_CYCLES of stop 5 reads %0d, expected 1 to 200", hold));
      if (s != 5 && hold != 0) fail($sformatf("HOLD_CYCLES of stop %0d reads %0d with no combine held there", s, hold));
      if (s == 5) note($sformatf("HOLD_CYCLES of stop 5: %0d", hold));
    end

    // only a write to HOLD_CYCLES clears it
    cfg_read(5, A_HOLD, hold);
    cfg_write(5, A_SCRATCH, 32'h0000_0505, 0, 1);
    cfg_expect(5, A_HOLD, hold, "HOLD_CYCLES after a SCRATCH write");
    cfg_write(5, A_HOLD, 32'h0000_ffff, 0, 0);
    cfg_expect(5, A_HOLD, 32'h0, "HOLD_CYCLES after a write to it");

    crossed_reentry();

    // Two combines park at every stop in each direction and are replied in reverse order,
    // so the younger must re-enter first. The late reply carries the only data of its combine.
    for (int direction = 1; direction < 3; direction++) begin
      for (int s = 0; s < 8; s++) set_control(s, {2'(direction), 2'b11});
      for (int s = 0; s < 8; s++) begin
        for (int j = 0; j < 2; j++) begin
          parked[s][j] = snoop_from(s, rand128());
          plan = prompt_plan();
          for (int k = 0; k < 8; k++) plan.reply[k].data_valid = 1'b0;
          plan.reply[(s + 3) % 8] = random_reply(j == 0);
          plan.reply[(s + 3) % 8].data_valid = 1'b1;
          plan.delay[(s + 3) % 8] = j == 0 ? 16'd110 : 16'd75;
          plans[key_of(s, f_tag(parked[s][j]))] = plan;
          offer(s, parked[s][j]);
        end
      end
      wait_snoops_done(1000);
      for (int s = 0; s < 8; s++) begin
        if (combine_done_at[key_of(s, f_tag(parked[s][1]))] + 20 > combine_done_at[key_of(s, f_tag(parked[s][0]))])
          fail($sformatf("stop %0d: the combine replied 35 cycles earlier returned at %0d, the other at %0d", s,
                         combine_done_at[key_of(s, f_tag(parked[s][1]))], combine_done_at[key_of(s, f_tag(parked[s][0]))]));
      end

      // Every stop parks every ID of each other stop and merges the late reply, the only one with data,
      // on re-entry. The COMBINEs of one originator are 30 cycles apart, so that each one parks.
      for (int offset = 1; offset < 8; offset++) begin
        for (int j = 0; j < 4; j++) begin
          for (int s = 0; s < 8; s++) begin
            flit_t f;
            if (j >= reset_count(s)) continue;
            f = snoop_from(s, rand128());
            plan = prompt_plan();
            for (int k = 0; k < 8; k++) plan.reply[k].data_valid = 1'b0;
            plan.reply[(s + offset) % 8] = random_reply(1'b0);
            plan.reply[(s + offset) % 8].data_valid = 1'b1;
            plan.delay[(s + offset) % 8] = 16'd60;
            plans[key_of(s, f_tag(f))] = plan;
            offer(s, f);
          end
          cycles(30);
        end
        wait_snoops_done(1000);
      end
    end
    for (int s = 0; s < 8; s++) set_control(s, 4'b0011);

    // late replies under traffic
    gen_late_rate = 250;
    gen_late_min = 41;
    gen_late_max = 150;
    gen_prompt_max = 6;
    ej_random_stall = 60;
    random_traffic(200, 120);
    cycles(2500);
    drain(2000);
    ej_random_stall = 0;
    note($sformatf("%0d combined responses, %0d copies", combines_done, copies_done));
    if (combines_done < 40) fail($sformatf("only %0d combined responses", combines_done));
  endtask

  task automatic run_mesh();
    longint baseline;
    flit_t lapped;
    flit_t fresh;
    longint mesh_before;
    logic [31:0] rdata;
    flit_t f;
    int key;
    longint latency;
    string outcome;
    lap_allowed = 1;
    gen_prompt_max = 4;
    random_traffic(150, 40);
    cycles(300);

    // mesh credit stall
    mesh_drain_stall = 1;
    baseline = total_delivered(BRIDGE);
    cycles(250);
    if (total_delivered(BRIDGE) - baseline < 100)
      fail($sformatf("only %0d flits delivered to stops during the mesh stall", total_delivered(BRIDGE) - baseline));
    mesh_drain_stall = 0;
    cycles(300);
    if (max_lap_seen[BRIDGE] == 0) fail("no mesh-bound flit lapped during the mesh stall");
    note($sformatf("largest lap count into the mesh: %0d", max_lap_seen[BRIDGE]));

    // mesh partner down
    gen_dest_mask[BRIDGE] = 1'b0;
    cycles(120);
    mesh_peer_cmd = 0;
    cycles(10);
    mesh_drop_window = 1;
    gen_dest_mask[BRIDGE] = 1'b1;
    baseline = total_delivered(BRIDGE);
    cycles(150);
    cfg_write(2, A_SCRATCH, 32'h1234_5678, 0, 1);
    cfg_expect(2, A_SCRATCH, 32'h1234_5678, "SCRATCH with the mesh down");
    cfg_read(BRIDGE, A_ERROR, rdata);
    if (rdata != 32'h1) fail($sformatf("bridge status %08x with mesh-bound flits dropped, expected 00000001", rdata));
    gen_dest_mask[BRIDGE] = 1'b0;
    cycles(80);
    if (total_delivered(BRIDGE) - baseline < 100)
      fail($sformatf("only %0d flits delivered to stops with the mesh down", total_delivered(BRIDGE) - baseline));
    mesh_drop_window = 0;
    cfg_write(BRIDGE, A_ERROR, 32'h1, 0, 0);
    bridge_error_expected = '0;
    cfg_expect(BRIDGE, A_ERROR, 32'h0, "bridge status after clearing");

    // the partner sends as soon as the link is up, while the bridge still returns its first credits
    for (int j = 0; j < 5; j++) offer(BRIDGE, unicast_to(BRIDGE, (2 * j + 1) % 8));
    mesh_peer_cmd = 1;
    cycles(20);
    gen_dest_mask[BRIDGE] = 1'b1;
    mesh_before = delivered_count[BRIDGE];
    cycles(400);
    if (delivered_count[BRIDGE] - mesh_before < 20) fail("mesh traffic did not resume after mesh_peer_up rose");
    drain(2000);

    // An eager partner spends each credit in the cycle in which it arrives, so its first flit is
    // taken from the bridge's buffer while the first credits are still being returned. All six
    // credits must still come back (checked by the drain).
    mesh_peer_cmd = 0;
    cycles(10);
    for (int j = 0; j < 8; j++) offer(BRIDGE, unicast_to(BRIDGE, (3 * j + 2) % 8));
    mesh_eager = 1;
    mesh_peer_cmd = 1;
    cycles(60);
    mesh_eager = 0;
    drain(1000);

    // a mesh-bound flit laps until its lap count saturates at 31, behind a full partner
    mesh_drain_stall = 1;
    for (int j = 0; j < 20; j++) offer(0, unicast_to(0, BRIDGE));
    cycles(1100);
    mesh_drain_stall = 0;
    drain(1000);
    if (max_lap_seen[BRIDGE] != 31)
      fail($sformatf("largest lap count into the mesh after a 1100-cycle stall is %0d, not 31", max_lap_seen[BRIDGE]));

    // With the partner full and the counterclockwise ejection queue full, flit A laps and claims the
    // queue. The partner then frees one entry, and flit B, fresh, reaches the bridge before A is back.
    // B must lap and A must take the slot.
    record_delivery = 1;
    mesh_drain_stall = 1;
    baseline = delivered_count[BRIDGE];
    for (int j = 0; j < 17; j++) offer(5, unicast_to(5, BRIDGE));
    for (int w = 0; w < 300 && delivered_count[BRIDGE] - baseline < 15; w++) cycles(1);
    cycles(20);
    lapped = unicast_to(5, BRIDGE);
    offer(5, lapped);
    while (!unicasts.exists(key_of(5, f_tag(lapped)))) cycles(1);
    cycles(12);
    mesh_drain_credits = 1;
    cycles(3);
    fresh = unicast_to(4, BRIDGE);
    offer(4, fresh);
    cycles(60);
    mesh_drain_stall = 0;
    drain(1000);
    record_delivery = 0;
    if (!unicast_done_at.exists(key_of(5, f_tag(lapped))) || !unicast_done_at.exists(key_of(4, f_tag(fresh)))
        || unicast_done_at[key_of(5, f_tag(lapped))] > unicast_done_at[key_of(4, f_tag(fresh))])
      fail("a fresh mesh-bound flit took the slot that a lapped flit had claimed");

    // On an idle ring, mesh_peer_up falls around the cycle in which a flit for the mesh leaves. The
    // flit either reaches the partner with the link up or is dropped with bridge status bit 0.
    record_delivery = 1;
    f = unicast_to(1, BRIDGE);
    key = key_of(1, f_tag(f));
    offer(1, f);
    for (int w = 0; w < 200 && !unicast_done_at.exists(key); w++) cycles(1);
    if (!unicast_done_at.exists(key)) fail("a flit for the mesh on the idle ring was not delivered");
    latency = unicast_done_at[key] - unicast_accepted_at[key];
    for (int offset = -2; offset <= 2; offset++) begin
      f = unicast_to(1, BRIDGE);
      key = key_of(1, f_tag(f));
      offer(1, f);
      for (int w = 0; w < 50 && !unicasts.exists(key); w++) cycles(1);
      mesh_down_from = unicasts[key].accepted + latency + longint'(offset);
      mesh_down_until = mesh_down_from + 20;
      while (cycle < mesh_down_until + 20) cycles(1);
      cfg_read(BRIDGE, A_ERROR, rdata);
      outcome = unicasts.exists(key) ? "lost" : "delivered";
      if (rdata != 32'(unicasts.exists(key)))
        fail($sformatf("bridge status %08x with the flit for the mesh %s, mesh_peer_up low %0d cycles from its usual exit",
                       rdata, outcome, offset));
      unicasts.delete(key);
      cfg_write(BRIDGE, A_ERROR, 32'h1, 0, 0);
    end
    record_delivery = 0;

    // mesh_peer_up falls one to four cycles after the partner sends a flit, and so in the cycle in which
    // its credit would return
    for (int delay = 1; delay <= 4; delay++) begin
      mesh_down_after_send = delay;
      offer(BRIDGE, unicast_to(BRIDGE, 2));
      for (int w = 0; w < 50 && mesh_down_after_send != 0; w++) cycles(1);
      mark_may_lose(BRIDGE, -1, 0);
      while (cycle < mesh_down_until + 20) cycles(1);
    end
    drain(1000);
  endtask

  task automatic run_cluster();
    longint baseline;
    int sources [6] = '{0, 1, 3, 5, 6, BRIDGE};
    flit_t f;
    snoop_plan_t plan;
    lap_allowed = 1;
    gen_prompt_max = 4;

    // cluster 2 stops taking ejected flits
    gen_dest_mask = 9'h1fb;
    random_traffic(150, 0);
    cycles(200);
    ej_stall[2] = 1'b1;
    foreach (sources[i]) begin
      for (int j = 0; j < 4; j++) offer(sources[i], unicast_to(sources[i], 2));
    end
    baseline = total_delivered(2);
    cycles(400);
    if (total_delivered(2) - baseline < 150)
      fail($sformatf("only %0d flits delivered elsewhere while cluster 2 stalled", total_delivered(2) - baseline));
    ej_stall[2] = 1'b0;
    cycles(200);
    if (max_lap_seen[2] == 0) fail("no flit for cluster 2 lapped while it stalled");
    if (long_unlapped[2] > 9) fail($sformatf("%0d flits for cluster 2 waited out the stall with lap count 0", long_unlapped[2]));
    note($sformatf("largest lap count into cluster 2: %0d", max_lap_seen[2]));
    drain(1500);

    // one flit laps until its lap count saturates at 31, about 40 laps
    lap_allowed = 1;
    ej_stall[6] = 1'b1;
    for (int j = 0; j < 6; j++) offer(1, unicast_to(1, 6));
    cycles(1100);
    ej_stall[6] = 1'b0;
    drain(500);
    if (max_lap_seen[6] != 31) fail($sformatf("largest lap count into cluster 6 after a 1100-cycle stall is %0d, not 31", max_lap_seen[6]));

    // clearing the present bit empties both ejection queues, and their unicasts are lost
    ej_stall[6] = 1'b1;
    for (int j = 0; j < 3; j++) begin
      offer(5, unicast_to(5, 6));
      offer(7, unicast_to(7, 6));
    end
    cycles(60);
    mark_may_lose(-1, 6, 0);
    mark_absent(6);
    error_expected[6][E_ABSENT] = 1'b1;
    ej_stall[6] = 1'b0;
    set_control(6, 4'b0011);
    drain(500);

    // clusters 3 and 4 marked absent, with every ID of every other stop passing them at once
    gen_dest_mask = 9'h1ff;
    mark_absent(3);
    mark_absent(4);
    for (int s = 0; s < 8; s++) begin
      int late;
      late = (s + 1) % 8 == 3 ? 5 : (s + 1) % 8;
      if (s == 3 || s == 4) continue;
      for (int j = 0; j < reset_count(s); j++) begin
        f = snoop_from(s, rand128());
        plan = prompt_plan();
        plan.delay[late] = 16'd80;
        plans[key_of(s, f_tag(f))] = plan;
        offer(s, f);
      end
    end
    wait_snoops_done(1500);
    random_traffic(150, 60);
    gen_snoop_rate[3] = 0;
    gen_snoop_rate[4] = 0;
    for (int j = 0; j < 3; j++) begin
      offer(0, unicast_to(0, 3));
      offer(BRIDGE, unicast_to(BRIDGE, 4));
    end
    for (int burst = 0; burst < 2; burst++) begin
      for (int s = 0; s < 8; s++) begin
        for (int j = 0; j < 3 && s != 3 && s != 4; j++) offer(s, snoop_from(s, rand128()));
      end
      cycles(300);
    end
    drain(1500);
    if (error_expected[3] != 7'(1 << E_ABSENT) || error_expected[4] != 7'(1 << E_ABSENT))
      fail("bench: no unicast for an absent cluster was sent");
    check_error_registers();
    for (int s = 3; s < 5; s++) begin
      cfg_write(s, A_ERROR, 32'h10, 0, 0);
      error_expected[s] = '0;
      cfg_expect(s, A_ERROR, 32'h0, $sformatf("ERROR of stop %0d after clearing", s));
      set_control(s, 4'b0011);
    end
    random_traffic(150, 60);
    cycles(300);
    drain(1500);
  endtask

  task automatic run_ring_reset();
    longint mesh_before;
    logic [31:0] rdata;
    bit error;
    longint latency;
    int first_read;
    lap_allowed = 1;
    gen_late_rate = 150;
    gen_prompt_max = 4;
    random_traffic(250, 80);
    cycles(400);

    // mesh partner full at the reset
    mesh_drain_stall = 1;
    cycles(80);
    mesh_before = delivered_count[BRIDGE];
    ring_rst_n <= 1'b0;
    cycles(6);
    for (int s = 0; s < 8; s++) offer(s, s % 2 == 0 ? snoop_from(s, rand128()) : unicast_to(s, (s + 3) % 9));
    cycles(14);
    cfg_q.push_back('{id: cfg_next_id, write: 1'b0, node: 4'd5, addr: A_ID, wdata: '0});
    cfg_next_id++;
    mesh_drain_stall = 0;
    mesh_tight = 1;
    ring_rst_n <= 1'b1;
    cycles(2);
    while (cl_ring_up != 8'hff) cycles(1);
    for (int w = 0; w < 200 && !cfg_done.exists(cfg_next_id - 1); w++) cycles(1);
    if (!cfg_done.exists(cfg_next_id - 1)) begin
      fail("configuration request offered during the reset got no response");
    end else begin
      if (cfg_done[cfg_next_id - 1].lost || cfg_done[cfg_next_id - 1].error || cfg_done[cfg_next_id - 1].rdata != 32'((DEPTH << 8) | 5))
        fail($sformatf("configuration read offered during the reset returned %08x error %0b",
                       cfg_done[cfg_next_id - 1].rdata, cfg_done[cfg_next_id - 1].error));
      cfg_done.delete(cfg_next_id - 1);
    end
    cycles(500);
    if (delivered_count[BRIDGE] == mesh_before) fail("nothing delivered to the mesh after the ring reset");

    // mesh_peer_up drops alone in mid-traffic
    mark_may_lose(-1, BRIDGE, 0);
    mark_may_lose(BRIDGE, -1, cycle - 60);
    mesh_peer_cmd = 0;
    mesh_drop_window = 0;
    cycles(3);
    mesh_tight = 0;
    for (int i = 0; i < 60; i++) begin
      cycles(1);
      mark_may_lose(-1, BRIDGE, 0);
    end
    mesh_peer_cmd = 1;
    for (int i = 0; i < 60; i++) begin
      cycles(1);
      mark_may_lose(-1, BRIDGE, 0);
    end
    cycles(400);
    drain(2500);
    cfg_read(BRIDGE, A_ERROR, rdata);
    if (rdata[31:1] != '0) fail($sformatf("bridge status %08x after mesh_peer_up dropped", rdata));
    bridge_error_expected = 3'(rdata[0]);
    cfg_access(1, BRIDGE, A_ERROR, 32'h7, rdata, error, latency);
    bridge_error_expected = '0;

    // Ring resets under back-to-back status reads of node 8 and a mesh partner that sends whenever it
    // holds a credit, in both reset modes and at both phases of the reads. Every read taken gets its
    // response, and the leaf reset check above sees the ports close.
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      for (int phase = 0; phase < 2; phase++) begin
        first_read = cfg_next_id;
        for (int j = 0; j < 24; j++) begin
          cfg_q.push_back('{id: cfg_next_id, write: 1'b0, node: 4'(BRIDGE), addr: A_ERROR, wdata: '0});
          cfg_next_id++;
        end
        for (int j = 0; j < 40; j++) offer(BRIDGE, unicast_to(BRIDGE, j % 8));
        cfg_back_to_back = 1;
        cycles(10);
        while (!(cfg_req_valid && cfg_req_ready)) cycles(1);
        cycles(phase);

        // The pin changes at the falling edge here. In test_mode it reaches the root reset register
        // through logic, and a change at the rising edge can be seen there one edge later than by the
        // checks above.
        @(negedge ring_clk) ring_rst_n = 1'b0;
        cycles(6);
        @(negedge ring_clk) ring_rst_n = 1'b1;
        for (int w = 0; w < 16 && cl_ring_up != 8'hff; w++) cycles(1);
        for (int w = 0; w < 200 && !cfg_done.exists(cfg_next_id - 1); w++) cycles(1);
        cfg_back_to_back = 0;
        for (int id = first_read; id < cfg_next_id; id++) begin
          if (!cfg_done.exists(id)) begin
            fail($sformatf("status read %0d of %0d across a ring reset (test_mode %0d) got no response", id - first_read, cfg_next_id - first_read, mode));
          end else begin
            if (cfg_done[id].lost || cfg_done[id].error)
              fail($sformatf("status read %0d across a ring reset (test_mode %0d) %s", id - first_read, mode,
                             cfg_done[id].lost ? "was taken and lost" : "returned an error"));
            cfg_done.delete(id);
          end
        end
        drain(1500);
      end
    end
    test_mode = 1'b0;

    // one-cycle ring resets under heavy traffic
    random_traffic(400, 60);
    for (int i = 0; i < 4; i++) begin
      cycles(150);
      ring_rst_n <= 1'b0;
      cycles(1);
      ring_rst_n <= 1'b1;
      for (int w = 0; w < 12 && cl_ring_up == 8'hff; w++) cycles(1);
      if (cl_ring_up == 8'hff) fail("a one-cycle ring reset did not act");
      for (int w = 0; w < 12 && cl_ring_up != 8'hff; w++) cycles(1);
    end
    cycles(200);
    drain(2500);

    // one-cycle ring resets with both directions saturated, so that every link stage holds a flit
    for (int n = 0; n < 9; n++) begin
      gen_mode[n] = GEN_VIRUS;
      gen_snoop_rate[n] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      cycles(200);
      ring_rst_n <= 1'b0;
      cycles(1);
      ring_rst_n <= 1'b1;
      for (int w = 0; w < 12 && cl_ring_up == 8'hff; w++) cycles(1);
      if (cl_ring_up == 8'hff) fail("a one-cycle ring reset did not act");
      for (int w = 0; w < 12 && cl_ring_up != 8'hff; w++) cycles(1);
    end
    cycles(200);
    drain(2500);
  endtask

  task automatic run_fabric_reset();
    lap_allowed = 1;
    gen_prompt_max = 4;
    random_traffic(200, 60);
    cycles(300);
    fabric_reset_cmd = 1;
    fabric_cycles(20);
    fabric_reset_cmd = 0;
    cycles(300);
    fabric_reset_cmd = 1;
    fabric_cycles(9);
    fabric_reset_cmd = 0;
    cycles(200);
    drain(1500);
    if (fabric_phase != 3) fail("fabric pipeline check not running at the end");
    note($sformatf("fabric cycles checked: %0d", fabric_checked));
  endtask

  // Every stop in turn gives the only reply with data to a broadcast of every ID, in each direction,
  // once with a random word and once with its complement. Each originator offers all its IDs at once,
  // so that none is freed and stamped again before the others, and the replies are prompt, so the
  // COMBINEs merge them at the heads as they pass. Every data bit of every entry is read both ways.
  task automatic merge_every_id();
    flit_t f;
    snoop_plan_t plan;
    int provider;
    logic [63:0] word [8][4];
    for (int direction = 1; direction < 3; direction++) begin
      for (int s = 0; s < 8; s++) set_control(s, {2'(direction), 2'b11});
      for (int offset = 1; offset < 8; offset++) begin
        for (int s = 0; s < 8; s++) begin
          for (int j = 0; j < 4; j++) word[s][j] = rand64();
        end
        for (int polarity = 0; polarity < 2; polarity++) begin
          for (int s = 0; s < 8; s++) begin
            provider = (s + offset) % 8;
            for (int j = 0; j < reset_count(s); j++) begin
              f = snoop_from(s, rand128());
              plan = prompt_plan();
              for (int k = 0; k < 8; k++) plan.reply[k].data_valid = 1'b0;
              plan.reply[provider].dirty = 1'b0;
              plan.reply[provider].data_valid = 1'b1;
              plan.reply[provider].data = polarity == 0 ? word[s][j] : ~word[s][j];
              plans[key_of(s, f_tag(f))] = plan;
              offer(s, f);
            end
            cycles(12);
          end
          wait_snoops_done(1500);
        end
      end
    end
    for (int s = 0; s < 8; s++) set_control(s, 4'b0011);
  endtask

  // A SNOOP taken while every owned ID of its stop is in flight waits in the edge register. Disabling
  // snoop injection then, as the first step of the range and present-clear procedures, must not drop it.
  task automatic snoop_waits_through_disable(input int s);
    flit_t f;
    flit_t waiting;
    snoop_plan_t plan;
    int id;
    int waited;
    logic [31:0] rdata;

    // every copy is answered 120 cycles late, so the owned IDs stay in flight
    for (int j = 0; j <= reset_count(s); j++) begin
      f = snoop_from(s, rand128());
      plan = prompt_plan();
      for (int k = 0; k < 8; k++) plan.delay[k] = 16'd120;
      plans[key_of(s, f_tag(f))] = plan;
      offer(s, f);
      waiting = f;
    end
    waited = 0;
    while (!snoops.exists(key_of(s, f_tag(waiting))) && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (waited == 100) fail($sformatf("cl%0d_inj_ready stayed low for the SNOOP beyond the owned IDs", s));
    cycles(4);
    if (cl_inj_ready[s]) fail($sformatf("cl%0d_inj_ready high while a SNOOP waits for a free ID", s));

    set_control(s, {reg_control[s][3:2], 2'b01});
    if (cl_inj_ready[s]) fail($sformatf("stop %0d let go of its waiting SNOOP when snoop injection was disabled", s));
    wait_snoop_id(s, f_tag(waiting), id);
    if (id < 0) begin
      fail($sformatf("waiting SNOOP of stop %0d never went on with a freed ID", s));
    end else begin
      cfg_read(s, A_INFLIGHT, rdata);
      if (!rdata[id]) fail($sformatf("INFLIGHT of stop %0d reads %08x without ID %0d of the waiting SNOOP", s, rdata, id));
    end
    wait_inflight_zero(s);
    set_control(s, {reg_control[s][3:2], 2'b11});
    wait_snoops_done(600);
    cfg_expect(s, A_ERROR, 32'(error_expected[s]), $sformatf("ERROR of stop %0d after its waiting SNOOP", s));
  endtask

  // ID stamping
  task automatic run_ids();
    flit_t sweep [DEPTH];
    flit_t owned [8][4];
    snoop_plan_t plan;
    lap_allowed = 0;

    // every stop stamps each ID of its reset range, all in flight at once
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < reset_count(s); j++) begin
        owned[s][j] = snoop_from(s, rand128());
        plan = prompt_plan();
        plan.delay[(s + 4) % 8] = 16'd80;
        plans[key_of(s, f_tag(owned[s][j]))] = plan;
        offer(s, owned[s][j]);
      end
    end
    wait_snoops_done(2000);
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < reset_count(s); j++) begin
        if (snoop_ids_seen[key_of(s, f_tag(owned[s][j]))] != reset_first(s) + j)
          fail($sformatf("snoop %0d of stop %0d from reset got ID %0d, expected %0d", j, s,
                         snoop_ids_seen[key_of(s, f_tag(owned[s][j]))], reset_first(s) + j));
      end
    end
    snoop_waits_through_disable(2);

    // Each stop in turn owns the whole ID space and stamps every ID, lowest first. The other stops keep
    // their ranges, which is safe only because none of them injects a SNOOP meanwhile.
    for (int s = 0; s < 8; s++) begin
      set_control(s, 4'b0001);
      wait_inflight_zero(s);
      set_range(s, 0, DEPTH, 0);
      set_control(s, 4'b0011);
      for (int i = 0; i < DEPTH; i++) begin
        sweep[i] = snoop_from(s, rand128());
        plans[key_of(s, f_tag(sweep[i]))] = prompt_plan();
        offer(s, sweep[i]);
      end
      wait_snoops_done(1500);
      for (int i = 0; i < DEPTH; i++) begin
        if (combine_done_at.exists(key_of(s, f_tag(sweep[i]))) && snoop_ids_seen[key_of(s, f_tag(sweep[i]))] != i)
          fail($sformatf("snoop %0d of stop %0d with the whole ID space got ID %0d", i, s, snoop_ids_seen[key_of(s, f_tag(sweep[i]))]));
      end
      cfg_expect(s, A_INFLIGHT, 32'h0, "INFLIGHT after the sweep");
      set_control(s, 4'b0001);
      set_range(s, reset_first(s), reset_count(s), 0);
      set_control(s, 4'b0011);
    end
    for (int s = 0; s < 8; s++) cfg_expect(s, A_ID_RANGE, reset_range(s), "ID_RANGE restored after the sweep");

    merge_every_id();
  endtask

  logic [127:0] config_vectors [0:255];

  task automatic run_config();
    logic [31:0] rdata;
    bit error;
    longint latency;
    int lines;
    flit_t f [6];
    snoop_plan_t plan;
    snoop_plan_t plan_a;
    snoop_plan_t plan_b;
    logic [7:0] unused;
    int id;
    flit_t owned [8][4];
    int first;
    int count;
    lap_allowed = 0;

    // requests of the vector file, from reset
    for (int i = 0; i < 256; i++) config_vectors[i] = '0;
    $readmemh("tests/cases/config.hex", config_vectors);
    lines = 0;
    for (int i = 0; i < 256 && config_vectors[i][45]; i++) begin
      cfg_access(config_vectors[i][44], int'(config_vectors[i][43:40]), config_vectors[i][39:32], config_vectors[i][31:0],
                 rdata, error, latency);
      if (error != config_vectors[i][96] || (config_vectors[i][97] && rdata != config_vectors[i][95:64]))
        fail($sformatf("config.hex line %0d: %s node %0d address %02x data %08x gave %08x error %0b, expected %08x error %0b",
                       i, config_vectors[i][44] ? "write" : "read", config_vectors[i][43:40], config_vectors[i][39:32],
                       config_vectors[i][31:0], rdata, error, config_vectors[i][95:64], config_vectors[i][96]));
      lines++;
    end
    if (lines == 0) fail("tests/cases/config.hex is missing or holds no request");
    note($sformatf("config.hex: %0d requests", lines));

    // reset values after a ring reset
    ring_reset(20);
    cycles(4);
    for (int s = 0; s < 8; s++) begin
      cfg_expect(s, A_ID, 32'((DEPTH << 8) | s), "ID");
      cfg_expect(s, A_CONTROL, 32'h3, "CONTROL at reset");
      cfg_expect(s, A_ID_RANGE, reset_range(s), "ID_RANGE at reset");
      cfg_expect(s, A_STARVE, 32'd8, "STARVE_LIMIT at reset");
      cfg_expect(s, A_ERROR, 32'h0, "ERROR at reset");
      cfg_expect(s, A_INFLIGHT, 32'h0, "INFLIGHT at reset");
      cfg_expect(s, A_HOLD, 32'h0, "HOLD_CYCLES at reset");
      cfg_expect(s, A_SCRATCH, 32'h0, "SCRATCH at reset");
    end
    cfg_expect(BRIDGE, A_ERROR, 32'h0, "bridge status at reset");

    // plain registers and refused accesses
    for (int s = 0; s < 8; s++) cfg_write(s, A_SCRATCH, 32'h5a00_0000 ^ (32'h0101_0101 * s) ^ 32'h00c3_3c81, 0, 1);
    for (int s = 0; s < 8; s++) cfg_expect(s, A_SCRATCH, 32'h5a00_0000 ^ (32'h0101_0101 * s) ^ 32'h00c3_3c81, "SCRATCH");
    cfg_write(4, A_SCRATCH, 32'hffff_ffff, 0, 1);
    cfg_expect(4, A_SCRATCH, 32'hffff_ffff, "SCRATCH all ones");
    cfg_write(6, A_STARVE, 32'h0, 0, 0);
    cfg_expect(6, A_STARVE, 32'h1, "STARVE_LIMIT written 0");
    cfg_write(6, A_STARVE, 32'ha5, 0, 1);
    cfg_expect(6, A_STARVE, 32'ha5, "STARVE_LIMIT");
    cfg_write(6, A_STARVE, 32'h8, 0, 1);
    cfg_write(3, A_ID, 32'h0000_0007, 1, 0);
    cfg_expect(3, A_ID, 32'((DEPTH << 8) | 3), "ID after a refused write");
    cfg_write(3, A_INFLIGHT, 32'h0000_00ff, 1, 0);
    cfg_expect(3, A_INFLIGHT, 32'h0, "INFLIGHT after a refused write");
    cfg_access(0, 2, 8'h20, '0, rdata, error, latency);
    if (!error) fail("read of unmapped address 0x20 gave no error");
    cfg_access(1, 2, 8'hfc, 32'h1, rdata, error, latency);
    if (!error) fail("write to unmapped address 0xfc gave no error");
    cfg_access(0, BRIDGE, A_ID, '0, rdata, error, latency);
    if (!error || latency > 8) fail($sformatf("read of node 8 address 0 gave error %0b after %0d cycles", error, latency));
    for (int n = 9; n < 16; n += 6) begin
      cfg_access(0, n, A_SCRATCH, '0, rdata, error, latency);
      if (!error || latency > 8) fail($sformatf("read of node %0d gave error %0b after %0d cycles", n, error, latency));
    end

    // every stop's writable registers
    cfg_rsp_stall = 1;
    for (int s = 0; s < 8; s++) cfg_write(s, A_STARVE, 32'(9 + 17 * s), 0, 1);
    for (int s = 0; s < 8; s++) cfg_expect(s, A_STARVE, 32'(9 + 17 * s), "STARVE_LIMIT");
    for (int s = 0; s < 8; s++) cfg_write(s, A_STARVE, 32'd8, 0, 1);
    for (int s = 0; s < 8; s++) begin
      set_control(s, 4'b1001);
      cfg_expect(s, A_CONTROL, 32'h9, "CONTROL");
      set_range(s, DEPTH - 1, 2, 1);
      set_range(s, reset_first(s) + 1, reset_count(s) - 1, 0);
      cfg_expect(s, A_ID_RANGE, 32'(((reset_count(s) - 1) << 8) | (reset_first(s) + 1)), "ID_RANGE after an accepted write");
      set_range(s, reset_first(s), reset_count(s), 0);
      set_control(s, 4'b0011);
      set_range(s, reset_first(s) + 1, 1, 1);
      cfg_expect(s, A_ID_RANGE, reset_range(s), "ID_RANGE after a write refused with snoop injection on");
    end

    // every stop stamps its owned IDs lowest first
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < reset_count(s); j++) begin
        owned[s][j] = snoop_from(s, rand128());
        plan = prompt_plan();
        plan.delay[(s + 1) % 8] = HOLD_REPLY;
        plans[key_of(s, f_tag(owned[s][j]))] = plan;
        offer(s, owned[s][j]);
      end
    end
    for (int s = 0; s < 8; s++) wait_copies(s, reset_count((s + 7) % 8), 400);
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < reset_count(s); j++) begin
        if (snoop_id(s, f_tag(owned[s][j])) != reset_first(s) + j)
          fail($sformatf("snoop %0d of stop %0d got ID %0d, expected %0d", j, s, snoop_id(s, f_tag(owned[s][j])), reset_first(s) + j));
      end
      cfg_read(s, A_INFLIGHT, rdata);
      if (rdata != id_mask(reset_first(s), reset_count(s)))
        fail($sformatf("INFLIGHT of stop %0d reads %08x with all its IDs in flight", s, rdata));
    end
    for (int s = 0; s < 8; s++) release_reply(s, -1);
    wait_snoops_done(800);
    for (int s = 0; s < 8; s++) cfg_expect(s, A_INFLIGHT, 32'h0, "INFLIGHT after the combines returned");

    // no snoop accepted without a free owned ID
    first = reset_first(1);
    count = reset_count(1);
    for (int i = 0; i <= count; i++) f[i] = snoop_from(1, rand128());
    for (int i = 0; i <= count; i++) begin
      plan = prompt_plan();
      if (i < count) plan.delay[4] = HOLD_REPLY;
      plans[key_of(1, f_tag(f[i]))] = plan;
    end
    for (int i = 0; i < count; i++) begin
      offer(1, f[i]);
      cycles(12);
    end
    wait_copies(4, count, 300);
    for (int i = 0; i < count; i++) begin
      if (snoop_id(1, f_tag(f[i])) != first + i)
        fail($sformatf("snoop %0d of stop 1 got ID %0d, expected %0d", i, snoop_id(1, f_tag(f[i])), first + i));
    end
    cfg_read(1, A_INFLIGHT, rdata);
    if (rdata != id_mask(first, count)) fail($sformatf("INFLIGHT of stop 1 reads %08x with all its IDs in flight", rdata));
    // the inject channel takes the snoop into its edge register, where it waits for an ID
    offer(1, f[count]);
    cycles(100);
    if (snoop_id(1, f_tag(f[count])) >= 0)
      fail($sformatf("stop 1 injected a SNOOP with ID %0d while all its IDs were in flight", snoop_id(1, f_tag(f[count]))));
    release_reply(4, first);
    wait_snoop_id(1, f_tag(f[count]), id);
    if (id != first) fail($sformatf("snoop after ID %0d was freed got ID %0d", first, id));

    // range writes
    set_control(1, 4'b0001);
    set_range(1, first, 2, 1);
    cfg_expect(1, A_ID_RANGE, reset_range(1), "ID_RANGE after a write refused for IDs in flight");
    release_reply(4, -1);
    wait_snoops_done(600);
    wait_inflight_zero(1);
    set_range(1, DEPTH - 2, 3, 1);
    set_range(1, first, 2, 0);
    cfg_expect(1, A_ID_RANGE, 32'((2 << 8) | first), "ID_RANGE after an accepted write");
    set_control(1, 4'b0011);
    set_range(1, first, 3, 1);
    cfg_expect(1, A_ID_RANGE, 32'((2 << 8) | first), "ID_RANGE after a write refused with snoop injection on");
    set_control(7, 4'b0001);
    wait_inflight_zero(7);
    set_range(7, reset_first(7), reset_count(7), 0);
    set_control(7, 4'b0011);

    // the narrowed range holds two IDs
    for (int i = 0; i < 3; i++) f[i] = snoop_from(1, rand128());
    for (int i = 0; i < 3; i++) begin
      plan = prompt_plan();
      if (i < 2) plan.delay[6] = HOLD_REPLY;
      plans[key_of(1, f_tag(f[i]))] = plan;
      offer(1, f[i]);
    end
    wait_copies(6, 2, 300);
    cycles(80);
    if (snoop_id(1, f_tag(f[2])) >= 0)
      fail($sformatf("stop 1 injected a SNOOP with ID %0d while both IDs of its narrowed range were in flight", snoop_id(1, f_tag(f[2]))));
    if (snoop_id(1, f_tag(f[0])) != first || snoop_id(1, f_tag(f[1])) != first + 1)
      fail($sformatf("snoops in range %0d+2 got IDs %0d and %0d", first, snoop_id(1, f_tag(f[0])), snoop_id(1, f_tag(f[1]))));
    release_reply(6, -1);
    wait_snoops_done(600);
    set_control(1, 4'b0001);
    wait_inflight_zero(1);
    set_range(1, first, count, 0);
    set_control(1, 4'b0011);

    // stops 1 and 2 both own ID 4 through misuse, with cluster 4 absent
    mark_absent(4);
    set_control(1, 4'b0101);
    set_control(2, 4'b0101);
    wait_inflight_zero(1);
    wait_inflight_zero(2);
    set_range(1, 4, 1, 0);
    set_range(2, 4, 1, 0);
    set_control(1, 4'b0111);
    set_control(2, 4'b0111);
    f[0] = snoop_from(1, rand128());
    f[1] = snoop_from(2, rand128());
    plan_a = prompt_plan();
    plan_b = prompt_plan();
    for (int k = 0; k < 8; k++) begin
      plan_a.delay[k] = 16'd150;
      plan_b.delay[k] = 16'd150;
      plan_a.reply[k].present = k == 2;
      plan_b.reply[k].present = k == 1;
    end
    plan_a.expected_given = 1'b1;
    plan_b.expected_given = 1'b1;
    plan_a.irregular = 1'b1;
    plan_b.irregular = 1'b1;
    plan_a.expected_data = merge_expect(1, 1'b1, f[0][48:0], plan_a.reply, unused) | (128'b1 << 50);
    plan_b.expected_data = merge_expect(2, 1'b1, f[1][48:0], plan_b.reply, unused) | (128'b1 << 50);
    for (int k = 0; k < 8; k++) begin
      plan_a.reply[k].present = 1'b1;
      plan_b.reply[k].present = 1'b1;
    end
    plans[key_of(1, f_tag(f[0]))] = plan_a;
    plans[key_of(2, f_tag(f[1]))] = plan_b;
    dir_certain[1] = 1'b0;
    dir_certain[2] = 1'b0;
    offer(1, f[0]);
    offer(2, f[1]);
    wait_snoops_done(1200);
    for (int s = 0; s < 8; s++) begin
      if (s != 1 && s != 2) error_expected[s] = 7'((1 << E_CONFLICT) | (1 << E_COMBINE) | (1 << E_BAD_REPLY));
    end
    error_expected[4] = 7'((1 << E_CONFLICT) | (1 << E_COMBINE));
    check_error_registers();
    clear_errors();
    set_control(4, 4'b0011);
    for (int s = 1; s < 3; s++) begin
      set_control(s, 4'b0001);
      wait_inflight_zero(s);
      set_range(s, reset_first(s), reset_count(s), 0);
      set_control(s, 4'b0011);
    end
    lap_allowed = 1;
    random_traffic(100, 100);
    cycles(300);
    drain(1500);
  endtask

  task automatic run_errors();
    longint baseline;
    flit_t f;
    snoop_plan_t plan;
    lap_allowed = 0;
    cfg_rsp_stall = 1;
    baseline = total_delivered(-1) + copies_done;

    // malformed injections from clusters
    offer(1, make_flit(T_INVALID, 2, 1, 0, new_tag(1), rand128()));
    offer(2, make_flit(T_REQ, 9, 2, 0, new_tag(2), rand128()));
    offer(2, make_flit(T_RSP, 15, 2, 0, new_tag(2), rand128()));
    offer(3, make_flit(T_CFG_WR, 5, 3, 0, new_tag(3), {64'h0, 32'hdead_beef, 24'h0, A_SCRATCH}));
    offer(4, make_flit(T_REQ, 4, 4, 0, new_tag(4), rand128()));
    offer(5, make_flit(T_COMBINE, 5, 5, 0, new_tag(5), rand128()));
    offer(6, make_flit(T_CFG_ACK, 8, 6, 0, new_tag(6), rand128()));
    offer(0, make_flit(T_CFG_RD, 3, 0, 0, new_tag(0), {120'h0, A_ID}));

    // malformed flits from the mesh
    offer(BRIDGE, make_flit(T_SNOOP, 3, 8, 0, new_tag(BRIDGE), rand128()));
    offer(BRIDGE, make_flit(T_REQ, 9, 8, 0, new_tag(BRIDGE), rand128()));
    offer(BRIDGE, make_flit(T_RSP, 8, 8, 0, new_tag(BRIDGE), rand128()));
    offer(BRIDGE, make_flit(T_INVALID, 1, 8, 0, new_tag(BRIDGE), rand128()));
    offer(BRIDGE, make_flit(T_CFG_WR, 2, 8, 0, new_tag(BRIDGE), {64'h0, 32'h1, 24'h0, A_SCRATCH}));
    cycles(150);
    if (total_delivered(-1) + copies_done != baseline) fail("a malformed flit was delivered");
    cfg_expect(5, A_SCRATCH, 32'h0, "SCRATCH of stop 5 after a cluster's CFG_WR");
    cfg_expect(2, A_SCRATCH, 32'h0, "SCRATCH of stop 2 after a mesh CFG_WR");
    check_error_registers();

    // sticky bits clear only where a one is written
    cfg_write(2, A_ERROR, 32'h1, 0, 0);
    cfg_expect(2, A_ERROR, 32'h2, "ERROR after writing 1 to a clear bit");
    cfg_write(BRIDGE, A_ERROR, 32'h5, 0, 0);
    cfg_expect(BRIDGE, A_ERROR, 32'h2, "bridge status after writing 1 to clear bits");
    clear_errors();

    // replies for IDs that were not snooped
    reply_list[6].push_back('{tid: 5'd5, shared: 1'b1, dirty: 1'b0, data_valid: 1'b0, retry: 1'b0, data: 64'h0, due: cycle});
    reply_list[6].push_back('{tid: 5'd30, shared: 1'b1, dirty: 1'b1, data_valid: 1'b1, retry: 1'b0, data: 64'h1, due: cycle});
    error_expected[6][E_BAD_REPLY] = 1'b1;
    cycles(20);

    // two dirty owners
    set_control(0, 4'b0111);
    f = snoop_from(0, rand128());
    plan = prompt_plan();
    plan.reply[2] = random_reply(1'b1);
    plan.reply[2].data_valid = 1'b1;
    plan.reply[5] = random_reply(1'b1);
    plan.reply[5].data_valid = 1'b1;
    plans[key_of(0, f_tag(f))] = plan;
    offer(0, f);
    wait_snoops_done(400);

    // snoop with injection disabled
    set_control(7, 4'b0001);
    baseline = total_delivered(-1) + copies_done;
    offer(7, snoop_from(7, rand128()));
    cycles(100);
    if (total_delivered(-1) + copies_done != baseline) fail("a snoop was delivered with snoop injection disabled");
    if (error_expected[5] != 7'(1 << E_DOUBLE_OWNER)) fail("bench: double owner not expected at stop 5");
    check_error_registers();
    clear_errors();
    set_control(7, 4'b0011);
    set_control(0, 4'b0011);

    // ordinary traffic afterwards
    lap_allowed = 1;
    random_traffic(100, 60);
    cycles(300);
    drain(1500);
  endtask

  // Stops 0 and 6 both own ID 22 through misuse, and stop 7 is the last stop of both their paths, so
  // no other stop sees the two broadcasts overlap. Stop 6's SNOOP poisons the entry under stop 0's
  // parked first COMBINE, which leaves with the error bit. Stop 0's second broadcast then parks at
  // stop 7 clockwise, and stop 6's COMBINE, held at stop 0 until then, is held at stop 7's
  // counterclockwise head behind two parked ones of stop 6. Stop 7's one reply makes both ready in
  // one cycle: the parked COMBINE re-enters with it, and the held one yields that cycle, then finds
  // the entry IDLE and leaves with the error bit.
  task automatic held_yields_to_parked();
    flit_t first;
    flit_t second;
    flit_t held;
    flit_t parked [2];
    snoop_plan_t plan;
    reply_t late;
    logic [7:0] unused;
    int shared_id;
    int id;

    shared_id = reset_first(6);
    set_control(0, 4'b0001);
    wait_inflight_zero(0);
    set_range(0, shared_id, 1, 0);
    set_control(0, 4'b0111);
    set_control(6, 4'b1011);
    late = '{present: 1'b1, shared: 1'b1, dirty: 1'b0, data_valid: 1'b1, retry: 1'b0, data: rand64()};

    // first broadcast of stop 0, parked at stop 7
    first = snoop_from(0, rand128());
    plan = prompt_plan();
    plan.reply[7] = late;
    plan.delay[7] = HOLD_REPLY;
    plan.expected_given = 1'b1;
    plan.irregular = 1'b1;
    plan.reply[7].present = 1'b0;
    plan.expected_data = merge_expect(0, 1'b1, first[48:0], plan.reply, unused) | (128'b1 << 50);
    plan.reply[7].present = 1'b1;
    plans[key_of(0, f_tag(first))] = plan;
    offer(0, first);
    wait_copies(7, 1, 300);
    cycles(80);

    // stop 6's SNOOP poisons the entry, and its COMBINE parks at stop 0
    held = snoop_from(6, rand128());
    plan = prompt_plan();
    plan.delay[0] = HOLD_REPLY;
    plan.expected_given = 1'b1;
    plan.irregular = 1'b1;
    plan.reply[7].present = 1'b0;
    plan.expected_data = merge_expect(6, 1'b0, held[48:0], plan.reply, unused) | (128'b1 << 50);
    plan.reply[7].present = 1'b1;
    plans[key_of(6, f_tag(held))] = plan;
    offer(6, held);
    for (int w = 0; w < 300 && snoops.exists(key_of(0, f_tag(first))); w++) cycles(1);
    if (snoops.exists(key_of(0, f_tag(first))))
      fail("first COMBINE of stop 0 stayed parked at stop 7 after stop 6's SNOOP poisoned its entry");
    cycles(60);
    id = snoop_id(6, f_tag(held));
    if (id != shared_id) fail($sformatf("broadcast of stop 6 had ID %0d, not %0d", id, shared_id));

    // two COMBINEs of stop 6 fill stop 7's counterclockwise park buffer
    for (int i = 0; i < 2; i++) begin
      parked[i] = snoop_from(6, rand128());
      plan = prompt_plan();
      plan.delay[7] = HOLD_REPLY;
      plans[key_of(6, f_tag(parked[i]))] = plan;
      offer(6, parked[i]);
    end
    wait_copies(7, 3, 300);
    cycles(80);

    // second broadcast of stop 0, whose reply at stop 7 is the same as the first's
    second = snoop_from(0, rand128());
    plan = prompt_plan();
    plan.reply[7] = late;
    plan.delay[7] = HOLD_REPLY;
    plans[key_of(0, f_tag(second))] = plan;
    offer(0, second);
    wait_copies(7, 4, 300);
    cycles(80);
    release_reply(0, shared_id);
    cycles(40);
    if (!snoops.exists(key_of(6, f_tag(held))) || !snoops.exists(key_of(0, f_tag(second))))
      fail("COMBINE of ID 22 left stop 7 before its reply");

    // Both held replies of ID 22 are released, and the first one taken is merged. Either carries the
    // same word, and the second is dropped.
    release_reply(7, shared_id);
    for (int w = 0; w < 200 && (snoops.exists(key_of(6, f_tag(held))) || snoops.exists(key_of(0, f_tag(second)))); w++)
      cycles(1);
    release_reply(7, -1);
    wait_snoops_done(600);

    error_expected[7] = 7'((1 << E_CONFLICT) | (1 << E_COMBINE) | (1 << E_BAD_REPLY));
    cfg_expect(7, A_ERROR, 32'(error_expected[7]), "ERROR of stop 7 after a held COMBINE yielded to a parked one");
    cfg_write(7, A_ERROR, 32'h7f, 0, 0);
    error_expected[7] = '0;
    set_control(0, 4'b0001);
    wait_inflight_zero(0);
    set_range(0, reset_first(0), reset_count(0), 0);
    set_control(0, 4'b0011);
    set_control(6, 4'b0011);
  endtask

  // The same with both COMBINEs counterclockwise at stop 7, one parked and one held in one park buffer's
  // direction. Stops 5 and 6 both take ID 22, so stops 0 to 4 see their broadcasts overlap: stop 5's
  // SNOOP finds stop 6's entry replied there, and both COMBINEs leave each of them with the error bit
  // and nothing merged. Stop 0's broadcast, parked at stop 7 clockwise, is poisoned by stop 6's SNOOP
  // first, so that stop 7's entry is IDLE for stop 5's SNOOP. Stop 6's COMBINE waits parked at stop 5
  // until stop 5's has parked at stop 7 beside one more of stop 6.
  task automatic held_yields_to_parked_in_line();
    flit_t clockwise;
    flit_t held;
    flit_t parked;
    flit_t other;
    snoop_plan_t plan;
    reply_t late;
    logic [7:0] unused;
    int shared_id;
    int id;

    shared_id = reset_first(6);
    set_control(0, 4'b0001);
    set_control(5, 4'b0001);
    wait_inflight_zero(0);
    wait_inflight_zero(5);
    set_range(0, shared_id, 1, 0);
    set_range(5, shared_id, 1, 0);
    set_control(0, 4'b0111);
    set_control(5, 4'b1011);
    set_control(6, 4'b1011);
    late = '{present: 1'b1, shared: 1'b1, dirty: 1'b0, data_valid: 1'b1, retry: 1'b0, data: rand64()};

    // stop 0's broadcast parks at stop 7 clockwise
    clockwise = snoop_from(0, rand128());
    plan = prompt_plan();
    plan.delay[7] = HOLD_REPLY;
    plan.expected_given = 1'b1;
    plan.irregular = 1'b1;
    plan.reply[7].present = 1'b0;
    plan.expected_data = merge_expect(0, 1'b1, clockwise[48:0], plan.reply, unused) | (128'b1 << 50);
    plan.reply[7].present = 1'b1;
    plans[key_of(0, f_tag(clockwise))] = plan;
    offer(0, clockwise);
    wait_copies(7, 1, 300);
    cycles(80);

    // stop 6's SNOOP poisons stop 7's entry, and its COMBINE parks at stop 5
    held = snoop_from(6, rand128());
    plan = prompt_plan();
    plan.delay[5] = HOLD_REPLY;
    plan.expected_given = 1'b1;
    plan.irregular = 1'b1;
    for (int k = 0; k < 8; k++) plan.reply[k].present = k == 5;
    plan.expected_data = merge_expect(6, 1'b0, held[48:0], plan.reply, unused) | (128'b1 << 50);
    for (int k = 0; k < 8; k++) plan.reply[k].present = 1'b1;
    plans[key_of(6, f_tag(held))] = plan;
    offer(6, held);
    for (int w = 0; w < 300 && snoops.exists(key_of(0, f_tag(clockwise))); w++) cycles(1);
    if (snoops.exists(key_of(0, f_tag(clockwise))))
      fail("COMBINE of stop 0 stayed parked at stop 7 after stop 6's SNOOP poisoned its entry");
    release_reply(7, shared_id);
    cycles(60);
    id = snoop_id(6, f_tag(held));
    if (id != shared_id) fail($sformatf("broadcast of stop 6 had ID %0d, not %0d", id, shared_id));

    // one more COMBINE of stop 6 parks at stop 7 counterclockwise
    other = snoop_from(6, rand128());
    plan = prompt_plan();
    plan.delay[7] = HOLD_REPLY;
    plans[key_of(6, f_tag(other))] = plan;
    offer(6, other);
    wait_copies(7, 1, 300);
    cycles(80);

    // stop 5's broadcast parks beside it, with the only reply at stop 7
    parked = snoop_from(5, rand128());
    plan = prompt_plan();
    plan.reply[7] = late;
    plan.delay[7] = HOLD_REPLY;
    plan.expected_given = 1'b1;
    plan.irregular = 1'b1;
    for (int k = 0; k < 8; k++) plan.reply[k].present = k == 6 || k == 7;
    plan.expected_data = merge_expect(5, 1'b0, parked[48:0], plan.reply, unused) | (128'b1 << 50);
    for (int k = 0; k < 8; k++) plan.reply[k].present = 1'b1;
    plans[key_of(5, f_tag(parked))] = plan;
    offer(5, parked);
    wait_copies(7, 2, 300);
    cycles(80);

    // stop 6's COMBINE goes on and is held at stop 7
    release_reply(5, shared_id);
    cycles(40);
    if (!snoops.exists(key_of(6, f_tag(held))) || !snoops.exists(key_of(5, f_tag(parked))))
      fail("COMBINE of ID 22 left stop 7 before its reply");
    release_reply(7, shared_id);
    for (int w = 0; w < 200 && (snoops.exists(key_of(6, f_tag(held))) || snoops.exists(key_of(5, f_tag(parked)))); w++)
      cycles(1);
    release_reply(7, -1);
    wait_snoops_done(600);

    for (int s = 0; s < 8; s++) begin
      if (s < 5 || s == 7) error_expected[s] = 7'((1 << E_CONFLICT) | (1 << E_COMBINE) | (1 << E_BAD_REPLY));
    end
    check_error_registers();
    clear_errors();
    for (int s = 0; s < 6; s += 5) begin
      set_control(s, 4'b0001);
      wait_inflight_zero(s);
      set_range(s, reset_first(s), reset_count(s), 0);
      set_control(s, 4'b0011);
    end
    set_control(6, 4'b0011);
  endtask

  // Stop 3 holds a counterclockwise COMBINE for a full park buffer while the second slot of its
  // clockwise park buffer has a replied COMBINE of another ID, kept there by a clockwise stream and a
  // STARVE_LIMIT of 255. The held COMBINE has nothing to yield to, so every cycle it waits counts in
  // HOLD_CYCLES. Stop 3 cannot be read while the COMBINE is held at its counterclockwise head, so the
  // count is read once it has gone.
  localparam int HELD_WINDOW = 100;

  task automatic held_beside_other_park();
    flit_t clockwise [2];
    flit_t counterclockwise [3];
    snoop_plan_t plan;
    logic [31:0] hold;
    int ready_id;
    int key;

    cfg_write(3, A_STARVE, 32'd255, 0, 1);
    set_control(2, 4'b0111);
    set_control(4, 4'b1011);

    // two clockwise and two counterclockwise COMBINEs parked at stop 3
    for (int i = 0; i < 2; i++) begin
      clockwise[i] = snoop_from(2, rand128());
      plan = prompt_plan();
      plan.delay[3] = HOLD_REPLY;
      plans[key_of(2, f_tag(clockwise[i]))] = plan;
      offer(2, clockwise[i]);
      counterclockwise[i] = snoop_from(4, rand128());
      plan = prompt_plan();
      plan.delay[3] = HOLD_REPLY;
      plans[key_of(4, f_tag(counterclockwise[i]))] = plan;
      offer(4, counterclockwise[i]);
    end
    wait_copies(3, 4, 300);
    cycles(80);
    cfg_write(3, A_HOLD, 32'h0000_ffff, 0, 0);
    cfg_expect(3, A_HOLD, 32'h0, "HOLD_CYCLES of stop 3 with parked COMBINEs only");

    // the younger clockwise one is replied behind a stream
    gen_stream_dest[2] = 4;
    gen_mode[2] = GEN_STREAM;
    cycles(30);
    ready_id = snoop_id(2, f_tag(clockwise[1]));
    release_reply(3, ready_id);

    // a third counterclockwise COMBINE is held at stop 3
    counterclockwise[2] = snoop_from(4, rand128());
    plan = prompt_plan();
    plan.delay[3] = HOLD_REPLY;
    plans[key_of(4, f_tag(counterclockwise[2]))] = plan;
    offer(4, counterclockwise[2]);
    key = key_of(4, f_tag(counterclockwise[2]));
    for (int w = 0; w < 300; w++) begin
      if (snoops.exists(key)) begin
        if (snoops[key].copied[5]) break;
      end
      cycles(1);
    end
    cycles(30 + HELD_WINDOW);
    if (!snoops.exists(key_of(2, f_tag(clockwise[1]))))
      fail("clockwise COMBINE at stop 3 re-entered ahead of a stream with STARVE_LIMIT 255");
    gen_mode[2] = GEN_OFF;
    release_reply(3, -1);
    wait_snoops_done(1000);
    cfg_read(3, A_HOLD, hold);
    note($sformatf("HOLD_CYCLES of stop 3 with a COMBINE held beside another direction's ready one: %0d", hold));
    if (hold < HELD_WINDOW)
      fail($sformatf("HOLD_CYCLES of stop 3 reads %0d for a COMBINE held at least %0d cycles", hold, HELD_WINDOW));
    cfg_write(3, A_HOLD, 32'h0000_ffff, 0, 0);
    cfg_write(3, A_STARVE, 32'd8, 0, 1);
    set_control(2, 4'b0011);
    set_control(4, 4'b0011);
  endtask

  logic [255:0] combine_vectors [0:9 * 64 - 1];

  task automatic run_combine();
    logic [255:0] header;
    logic [255:0] line;
    snoop_plan_t plan;
    flit_t f;
    int orig;
    int cases;
    logic [3:0] control;
    lap_allowed = 0;
    for (int i = 0; i < 9 * 64; i++) combine_vectors[i] = '0;
    $readmemh("tests/cases/combine.hex", combine_vectors);
    cases = 0;
    for (int c = 0; c < 64 && combine_vectors[9 * c][0]; c++) begin
      header = combine_vectors[9 * c];
      orig = int'(header[3:1]);

      // cluster presence and the originator's direction
      for (int k = 0; k < 8; k++) begin
        line = combine_vectors[9 * c + 1 + k];
        if (k == orig) begin
          control = header[4] ? 4'b1011 : 4'b0111;
          if (reg_control[k] != control) set_control(k, control);
        end else if (!line[4] && present(k)) begin
          mark_absent(k);
        end else if (line[4] && !present(k)) begin
          set_control(k, 4'b0011);
        end
      end

      plan = '0;
      for (int k = 0; k < 8; k++) begin
        line = combine_vectors[9 * c + 1 + k];
        plan.reply[k].present = line[4];
        plan.reply[k].shared = line[0];
        plan.reply[k].dirty = line[1];
        plan.reply[k].data_valid = line[2];
        plan.reply[k].retry = line[3];
        plan.reply[k].data = line[127:64];
        case (header[55:54])
          2'd1: plan.delay[k] = k == int'(header[58:56]) ? 16'd90 : 16'd0;
          2'd2: plan.delay[k] = 16'((c * 7 + k * 13 + (c * k) % 5) % 41);
          default: plan.delay[k] = 16'd0;
        endcase
      end
      plan.expected_given = 1'b1;
      plan.expected_data = header[255:128];
      f = snoop_from(orig, (rand128() << 49) | 128'(header[53:5]));
      plans[key_of(orig, f_tag(f))] = plan;
      offer(orig, f);
      wait_snoops_done(1500);
      cases++;

      // a double owner is checked at its own stop, so that no other case's error hides it
      for (int k = 0; k < 8; k++) begin
        if (error_expected[k][E_DOUBLE_OWNER]) begin
          cfg_expect(k, A_ERROR, 32'(error_expected[k]), $sformatf("ERROR of stop %0d after combine case %0d", k, c));
          cfg_write(k, A_ERROR, 32'h7f, 0, 0);
          error_expected[k] = '0;
        end
      end
    end
    if (cases == 0) fail("tests/cases/combine.hex is missing or holds no case");
    note($sformatf("combine.hex: %0d cases", cases));
    for (int k = 0; k < 8; k++) begin
      if (reg_control[k] != 4'b0011) set_control(k, 4'b0011);
    end

    held_yields_to_parked();
    held_yields_to_parked_in_line();
    held_beside_other_park();
  endtask

  // run sequence
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    keep_going = $test$plusargs("keep_going");
    case (test)
      "workload": watchdog_limit = 19900;
      "combine": watchdog_limit = 16000;
      "late_reply": watchdog_limit = 14000;
      "config": watchdog_limit = 16000;
      "stream": watchdog_limit = 14000;
      "starve": watchdog_limit = 12000;
      "ids": watchdog_limit = 14000;
      default: watchdog_limit = 9000;
    endcase
    model_reset();

    // reset both domains from an unknown state
    ring_rst_n = 1'b0;
    repeat (16) @(posedge ring_clk);
    active = 1'b1;
    mesh_peer_cmd = 1;
    cycles(4);
    fabric_reset_cmd = 0;
    ring_rst_n <= 1'b1;
    for (int i = 0; i < 16 && cl_ring_up != 8'hff; i++) cycles(1);
    if (cl_ring_up != 8'hff) fail("ring did not leave reset");
    cycles(20);

    case (test)
      "workload": run_workload();
      "stream": run_stream();
      "starve": run_starve();
      "late_reply": run_late_reply();
      "mesh": run_mesh();
      "cluster": run_cluster();
      "ring_reset": run_ring_reset();
      "fabric_reset": run_fabric_reset();
      "config": run_config();
      "errors": run_errors();
      "combine": run_combine();
      "ids": run_ids();
      default: fail($sformatf("unknown run %s", test));
    endcase

    // every run ends quiet, with the sticky errors it caused and nothing else
    drain(3000);
    check_error_registers();
    check_idle_registers();
    if (fabric_phase != 3) fail("fabric bus check never started");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
    end
    $finish;
  end

endmodule
