module ers_stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [159:0] flit_t;

  localparam int EAST = 0;
  localparam int WEST = 1;
  localparam int BRIDGE = 8;
  localparam int DEPTH = 28;
  localparam int ENTRIES = 8;
  localparam int TOKEN_LAP = 16;
  localparam int RETURN_DELAY = 3;
  localparam longint WATCHDOG = 12000;

  localparam logic [2:0] T_REQ = 3'd0;
  localparam logic [2:0] T_RSP = 3'd1;
  localparam logic [2:0] T_SNOOP = 3'd2;
  localparam logic [2:0] T_COMBINE = 3'd3;
  localparam logic [2:0] T_CFG_WR = 3'd4;
  localparam logic [2:0] T_CFG_RD = 3'd5;
  localparam logic [2:0] T_CFG_ACK = 3'd6;
  localparam logic [2:0] T_INVALID = 3'd7;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h04;
  localparam logic [7:0] A_ID_RANGE = 8'h08;
  localparam logic [7:0] A_STARVE = 8'h0C;
  localparam logic [7:0] A_ERROR = 8'h10;
  localparam logic [7:0] A_INFLIGHT = 8'h14;
  localparam logic [7:0] A_HOLD = 8'h18;
  localparam logic [7:0] A_SCRATCH = 8'h1C;

  localparam int E_MALFORMED = 0;
  localparam int E_INJECT = 1;
  localparam int E_BAD_REPLY = 2;
  localparam int E_COMBINE = 5;
  localparam int E_CONFLICT = 6;

  // clock and run state
  real period_ns = 0.943;
  real high_ns;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [2:0] stop_id = 3'd0;
  int stop = 0;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  bit active = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) ring_clk = 1'b1;
      #(high_ns) ring_clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH ERROR stop %0d cycle %0d: %s", stop, cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // splitmix64, so that a run repeats whatever the simulator seeds
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] rand64();
    longint unsigned z;
    rng_state = rng_state + 64'h9e37_79b9_7f4a_7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic flit_t noise();
    logic [191:0] bits;
    bits = {rand64(), rand64(), rand64()};
    return bits[159:0];
  endfunction

  // flit fields
  function automatic flit_t make_flit(logic [2:0] kind, int dest, int src, int tid, logic [15:0] tag,
                                      logic [127:0] data);
    return {kind, 4'(dest), 4'(src), 5'(tid), tag, data};
  endfunction

  function automatic flit_t with_src_tid(flit_t flit, int src, int tid);
    flit[152:149] = 4'(src);
    flit[148:144] = 5'(tid);
    return flit;
  endfunction

  logic [15:0] tag_count = 16'h4000;

  function automatic logic [15:0] new_tag();
    tag_count++;
    return tag_count;
  endfunction

  // ring order is stops 0 to 3, the bridge, stops 4 to 7
  function automatic int position(int node);
    if (node < 4) return node;
    if (node == BRIDGE) return 4;
    return node + 1;
  endfunction

  function automatic bit route_clockwise(int src, int dest);
    return (position(dest) - position(src) + 9) % 9 <= 4;
  endfunction

  // east-bound is clockwise in the lower row, west-bound in the upper row
  function automatic int port_of(bit clockwise);
    return (clockwise == (stop < 4)) ? EAST : WEST;
  endfunction

  function automatic string port_name(int d);
    return d == EAST ? "eb" : "wb";
  endfunction

  function automatic int reset_first(int s);
    return s * (DEPTH / 8) + ((s < DEPTH % 8) ? s : DEPTH % 8);
  endfunction

  function automatic int reset_count(int s);
    return DEPTH / 8 + ((s < DEPTH % 8) ? 1 : 0);
  endfunction

  function automatic logic [31:0] range_value(int first, int count);
    return {19'd0, 5'(count), 3'd0, 5'(first)};
  endfunction

  // merge rule of a reply into a passing COMBINE
  function automatic flit_t merge(flit_t flit, int s, bit shared, bit dirty, bit data_valid, bit retry,
                                  logic [63:0] data);
    if (shared) flit[56 + s] = 1'b1;
    if (dirty) begin
      if (flit[55]) begin
        flit[50] = 1'b1;
      end else begin
        flit[55] = 1'b1;
        flit[54:52] = 3'(s);
      end
    end
    if (data_valid && (dirty || !flit[51])) begin
      flit[127:64] = data;
      flit[51] = 1'b1;
    end
    if (retry) flit[49] = 1'b1;
    return flit;
  endfunction

  function automatic flit_t random_snoop();
    return make_flit(T_SNOOP, int'(rand64() % 16), int'(rand64() % 16), int'(rand64() % 32), new_tag(),
                     {rand64(), rand64()});
  endfunction

  function automatic flit_t stamped_snoop(flit_t offered, int tid);
    offered[156:153] = 4'(stop);
    return with_src_tid(offered, stop, tid);
  endfunction

  function automatic int other_stop(int k);
    return (stop + 1 + k % 7) % 8;
  endfunction

  function automatic int dest_on(int d);
    for (int dest = 0; dest <= BRIDGE; dest++) begin
      if (dest != stop && port_of(route_clockwise(stop, dest)) == d) return dest;
    end
    return BRIDGE;
  endfunction

  function automatic flit_t combine_of(flit_t snoop);
    snoop[159:157] = T_COMBINE;
    snoop[127:49] = '0;
    return snoop;
  endfunction

  // design ports, index 0 east-bound and 1 west-bound
  flit_t in_flit [2];
  logic [1:0] in_valid = '0;
  logic [1:0] in_token = '0;
  logic [1:0] out_credit = '0;
  wire [1:0] in_credit;
  wire [159:0] out_flit [2];
  wire [1:0] out_valid;
  wire [1:0] out_token;

  logic cl_inj_valid = 1'b0;
  wire cl_inj_ready;
  flit_t cl_inj_flit = '0;
  wire cl_ej_valid;
  logic cl_ej_ready = 1'b0;
  wire [159:0] cl_ej_flit;
  logic cl_rep_valid = 1'b0;
  wire cl_rep_ready;
  logic [4:0] cl_rep_tid = '0;
  logic cl_rep_shared = 1'b0;
  logic cl_rep_dirty = 1'b0;
  logic cl_rep_data_valid = 1'b0;
  logic cl_rep_retry = 1'b0;
  logic [63:0] cl_rep_data = '0;
  wire cl_ring_up;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  initial begin
    in_flit[EAST] = '0;
    in_flit[WEST] = '0;
  end

  ers_stop dut (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .stop_id          (stop_id),
    .eb_in_flit       (in_flit[EAST]),
    .eb_in_valid      (in_valid[EAST]),
    .eb_in_token      (in_token[EAST]),
    .eb_in_credit     (in_credit[EAST]),
    .eb_out_flit      (out_flit[EAST]),
    .eb_out_valid     (out_valid[EAST]),
    .eb_out_token     (out_token[EAST]),
    .eb_out_credit    (out_credit[EAST]),
    .wb_in_flit       (in_flit[WEST]),
    .wb_in_valid      (in_valid[WEST]),
    .wb_in_token      (in_token[WEST]),
    .wb_in_credit     (in_credit[WEST]),
    .wb_out_flit      (out_flit[WEST]),
    .wb_out_valid     (out_valid[WEST]),
    .wb_out_token     (out_token[WEST]),
    .wb_out_credit    (out_credit[WEST]),
    .cl_inj_valid     (cl_inj_valid),
    .cl_inj_ready     (cl_inj_ready),
    .cl_inj_flit      (cl_inj_flit),
    .cl_ej_valid      (cl_ej_valid),
    .cl_ej_ready      (cl_ej_ready),
    .cl_ej_flit       (cl_ej_flit),
    .cl_rep_valid     (cl_rep_valid),
    .cl_rep_ready     (cl_rep_ready),
    .cl_rep_tid       (cl_rep_tid),
    .cl_rep_shared    (cl_rep_shared),
    .cl_rep_dirty     (cl_rep_dirty),
    .cl_rep_data_valid(cl_rep_data_valid),
    .cl_rep_retry     (cl_rep_retry),
    .cl_rep_data      (cl_rep_data),
    .cl_ring_up       (cl_ring_up),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // neighbor and cluster models
  typedef struct {
    flit_t  flit;
    longint at;
  } seen_t;

  typedef struct {
    logic [4:0]  tid;
    bit          shared;
    bit          dirty;
    bit          data_valid;
    bit          retry;
    logic [63:0] data;
  } reply_t;

  flit_t send_queue [2][$];
  longint sent_at [2];
  int stop_credits [2] = '{0, 0};
  bit credit_auto [2] = '{1, 1};
  int credits_given [2] = '{0, 0};
  int flits_received [2] = '{0, 0};
  int credits_held [2] = '{0, 0};
  longint credit_due [2][$];
  seen_t out_log [2][$];

  bit token_loop [2] = '{1, 1};
  int tokens_held [2] = '{0, 0};
  int tokens_in [2] = '{0, 0};
  int tokens_out [2] = '{0, 0};
  longint token_due [2][$];
  longint token_in_at [2];
  longint token_seen [2][$];

  flit_t inject_queue [$];
  longint injected_at;
  // the cycle in which the flit taken last moved on out of the edge register: cl_inj_ready is high
  // again for the first time after it was taken
  longint left_at = -1;
  seen_t eject_log [$];
  bit eject_stall = 0;
  bit eject_waiting = 0;
  flit_t eject_held;
  reply_t reply_queue [$];
  longint replied_at;
  longint up_at = -1;

  always @(posedge ring_clk) begin

    // sample the cycle that ends here
    if (active) begin
      for (int d = 0; d < 2; d++) begin
        if (in_credit[d]) begin
          stop_credits[d]++;
          if (stop_credits[d] > ENTRIES)
            fail($sformatf("%s_in_credit returns more credits than its %0d entries", port_name(d), ENTRIES));
        end
        if (out_valid[d]) begin
          if (flits_received[d] >= credits_given[d])
            fail($sformatf("%s_out_valid without a credit", port_name(d)));
          flits_received[d]++;
          out_log[d].push_back('{out_flit[d], cycle});
          if (credit_auto[d]) credit_due[d].push_back(cycle + RETURN_DELAY);
          else credits_held[d]++;
        end
        if (out_token[d]) begin
          tokens_out[d]++;
          if (tokens_out[d] > tokens_in[d]) fail($sformatf("%s_out_token without a token in", port_name(d)));
          token_seen[d].push_back(cycle);
          if (token_loop[d]) token_due[d].push_back(cycle + TOKEN_LAP - 1);
          else tokens_held[d]++;
        end
      end

      if (cl_ring_up && up_at < 0) up_at = cycle;
      if (!cl_ring_up && (cl_inj_ready || cl_ej_valid)) fail("cluster port active while cl_ring_up is low");
      if (cl_rep_ready !== (cl_ring_up && ring_rst_n)) fail("cl_rep_ready is not cl_ring_up closed by the reset input");
      if (cl_inj_ready && !(cl_ring_up && ring_rst_n)) fail("cl_inj_ready high with the port closed");
      if (cl_inj_ready && left_at < injected_at && cycle > injected_at) left_at = cycle;
      if (cl_inj_valid && cl_inj_ready) begin
        void'(inject_queue.pop_front());
        injected_at = cycle;
      end
      if (eject_waiting && (!cl_ej_valid || cl_ej_flit !== eject_held))
        fail("ejected flit withdrawn or changed before it was taken");
      if (cl_ej_valid && cl_ej_ready) eject_log.push_back('{cl_ej_flit, cycle});
      eject_waiting = cl_ej_valid && !cl_ej_ready;
      eject_held = cl_ej_flit;
      if (cl_rep_valid && cl_rep_ready) begin
        void'(reply_queue.pop_front());
        replied_at = cycle;
      end
    end

    cycle++;
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog at %0d cycles", WATCHDOG));
      $display("BENCH FAIL: %0d errors, stop %0d", errors, stop);
      $finish;
    end

    // drive the cycle that starts here
    for (int d = 0; d < 2; d++) begin
      if (credit_due[d].size() > 0 && credit_due[d][0] <= cycle) begin
        void'(credit_due[d].pop_front());
        out_credit[d] <= 1'b1;
        credits_given[d]++;
      end else begin
        out_credit[d] <= 1'b0;
      end

      if (send_queue[d].size() > 0 && stop_credits[d] > 0) begin
        in_valid[d] <= 1'b1;
        in_flit[d] <= send_queue[d].pop_front();
        stop_credits[d]--;
        sent_at[d] = cycle;
      end else begin
        in_valid[d] <= 1'b0;
        in_flit[d] <= noise();
      end

      if (token_due[d].size() > 0 && token_due[d][0] <= cycle) begin
        void'(token_due[d].pop_front());
        in_token[d] <= 1'b1;
        tokens_in[d]++;
        token_in_at[d] = cycle;
      end else begin
        in_token[d] <= 1'b0;
      end
    end

    // a payload without its valid carries noise
    if (inject_queue.size() > 0) begin
      cl_inj_valid <= 1'b1;
      cl_inj_flit <= inject_queue[0];
    end else begin
      cl_inj_valid <= 1'b0;
      cl_inj_flit <= noise();
    end
    cl_ej_ready <= !eject_stall;
    if (reply_queue.size() > 0) begin
      cl_rep_valid <= 1'b1;
      cl_rep_tid <= reply_queue[0].tid;
      cl_rep_shared <= reply_queue[0].shared;
      cl_rep_dirty <= reply_queue[0].dirty;
      cl_rep_data_valid <= reply_queue[0].data_valid;
      cl_rep_retry <= reply_queue[0].retry;
      cl_rep_data <= reply_queue[0].data;
    end else begin
      logic [63:0] bits;
      bits = rand64();
      cl_rep_valid <= 1'b0;
      cl_rep_tid <= bits[4:0];
      cl_rep_shared <= bits[5];
      cl_rep_dirty <= bits[6];
      cl_rep_data_valid <= bits[7];
      cl_rep_retry <= bits[8];
      cl_rep_data <= rand64();
    end
  end

  // sequence helpers, which act between edges
  task automatic tick(int count = 1);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) tick();
  endtask

  task automatic expect_out(int d, flit_t expected, string what, output longint at, input int timeout = 60);
    seen_t seen;
    longint deadline;
    deadline = cycle + timeout;
    while (out_log[d].size() == 0 && cycle < deadline) tick();
    checks++;
    at = -1;
    if (out_log[d].size() == 0) begin
      fail($sformatf("%s: nothing on %s_out within %0d cycles", what, port_name(d), timeout));
      return;
    end
    seen = out_log[d].pop_front();
    at = seen.at;
    if (seen.flit !== expected)
      fail($sformatf("%s: %s_out flit %040x, expected %040x", what, port_name(d), seen.flit, expected));
  endtask

  task automatic expect_eject(flit_t expected, string what, input int timeout = 60);
    seen_t seen;
    longint deadline;
    deadline = cycle + timeout;
    while (eject_log.size() == 0 && cycle < deadline) tick();
    checks++;
    if (eject_log.size() == 0) begin
      fail($sformatf("%s: nothing ejected within %0d cycles", what, timeout));
      return;
    end
    seen = eject_log.pop_front();
    if (seen.flit !== expected) fail($sformatf("%s: ejected %040x, expected %040x", what, seen.flit, expected));
  endtask

  task automatic expect_quiet(string what, int count);
    tick(count);
    for (int d = 0; d < 2; d++) begin
      check(out_log[d].size() == 0, $sformatf("%s: %0d unexpected flits on %s_out, first %040x", what,
                                              out_log[d].size(), port_name(d),
                                              out_log[d].size() > 0 ? out_log[d][0].flit : '0));
      out_log[d].delete();
    end
    check(eject_log.size() == 0, $sformatf("%s: %0d unexpected ejected flits", what, eject_log.size()));
    eject_log.delete();
  endtask

  task automatic inject(flit_t flit, string what);
    longint deadline;
    inject_queue.push_back(flit);
    deadline = cycle + 40;
    while (inject_queue.size() > 0 && cycle < deadline) tick();
    check(inject_queue.size() == 0, $sformatf("%s: cl_inj_ready stayed low", what));
    inject_queue.delete();
  endtask

  task automatic release_credits(int d, int count);
    for (int i = 0; i < count; i++) credit_due[d].push_back(cycle + 1 + i);
    credits_held[d] -= count;
  endtask

  task automatic hold_token(int d);
    longint deadline;
    token_loop[d] = 0;
    deadline = cycle + 3 * TOKEN_LAP;
    while (tokens_held[d] == 0 && cycle < deadline) tick();
    check(tokens_held[d] == 1, $sformatf("%s token did not come round", port_name(d)));
  endtask

  task automatic send_token(int d);
    tokens_held[d]--;
    token_due[d].push_back(cycle + 1);
  endtask

  // configuration access through one ring port
  task automatic config_access(int d, bit write, logic [7:0] address, logic [31:0] wdata,
                               output logic [31:0] rdata, output bit error);
    flit_t request;
    flit_t expected;
    logic [127:0] data;
    seen_t seen;
    longint deadline;

    data = {rand64(), rand64()};
    data[7:0] = address;
    data[63:32] = wdata;
    request = make_flit(write ? T_CFG_WR : T_CFG_RD, stop, BRIDGE, 0, new_tag(), data);
    send_queue[d].push_back(request);
    deadline = cycle + 60;
    while (out_log[d].size() == 0 && cycle < deadline) tick();
    checks++;
    rdata = '0;
    error = 1'b1;
    if (out_log[d].size() == 0) begin
      fail($sformatf("no CFG_ACK on %s_out for address %02x", port_name(d), address));
      return;
    end
    seen = out_log[d].pop_front();
    expected = make_flit(T_CFG_ACK, BRIDGE, stop, 0, request[143:128], {95'd0, seen.flit[32:0]});
    expected[148:144] = seen.flit[148:144];
    if (seen.flit !== expected)
      fail($sformatf("CFG_ACK on %s_out %040x for request %040x", port_name(d), seen.flit, request));
    if (seen.at - sent_at[d] != 2)
      fail($sformatf("CFG_ACK on %s_out %0d cycles after its request, not 2", port_name(d), seen.at - sent_at[d]));
    rdata = seen.flit[31:0];
    error = seen.flit[32];
  endtask

  task automatic check_read(int d, logic [7:0] address, logic [31:0] expected, bit expected_error = 0);
    logic [31:0] rdata;
    bit error;
    config_access(d, 1'b0, address, 32'(rand64()), rdata, error);
    check(error == expected_error, $sformatf("read of %02x on %s: error %0b", address, port_name(d), error));
    if (!expected_error)
      check(rdata === expected, $sformatf("read of %02x on %s: %08x, expected %08x", address, port_name(d), rdata,
                                          expected));
  endtask

  task automatic check_write(int d, logic [7:0] address, logic [31:0] wdata, logic [31:0] expected,
                             bit expected_error = 0);
    logic [31:0] rdata;
    bit error;
    config_access(d, 1'b1, address, wdata, rdata, error);
    check(error == expected_error, $sformatf("write of %08x to %02x on %s: error %0b", wdata, address,
                                             port_name(d), error));
    if (!expected_error)
      check(rdata === expected, $sformatf("write of %08x to %02x on %s: acknowledged %08x, expected %08x", wdata,
                                          address, port_name(d), rdata, expected));
  endtask

  // registers through both ports
  task automatic config_test();
    logic [31:0] value;
    logic [31:0] own_range;
    int other;

    own_range = range_value(reset_first(stop), reset_count(stop));
    for (int d = 0; d < 2; d++) begin
      check_read(d, A_ID, {19'd0, 5'(DEPTH), 5'd0, 3'(stop)});
      check_read(d, A_CONTROL, 32'h3);
      check_read(d, A_ID_RANGE, own_range);
      check_read(d, A_STARVE, 32'd8);
      check_read(d, A_ERROR, 32'd0);
      check_read(d, A_INFLIGHT, 32'd0);
      check_read(d, A_HOLD, 32'd0);
      check_read(d, A_SCRATCH, 32'd0);
    end

    // each write is read back on the other port
    for (int d = 0; d < 2; d++) begin
      other = 1 - d;
      value = 32'(rand64());
      check_write(d, A_SCRATCH, value, value);
      check_read(other, A_SCRATCH, value);

      // snoop injection is enabled here, so only ID_RANGE may reject
      check_write(d, A_STARVE, 32'hA5A5_5A00 | 32'(17 + d), 32'(17 + d));
      check_read(other, A_STARVE, 32'(17 + d));
      check_write(d, A_STARVE, 32'h0000_0100, 32'd1);
      check_read(other, A_STARVE, 32'd1);
      check_write(d, A_STARVE, 32'd8, 32'd8);

      check_write(d, A_CONTROL, 32'hFFFF_FFF0 | 32'(d == EAST ? 4'b0111 : 4'b1011),
                  32'(d == EAST ? 4'b0111 : 4'b1011));
      check_read(other, A_CONTROL, 32'(d == EAST ? 4'b0111 : 4'b1011));
      check_write(d, A_CONTROL, 32'h3, 32'h3);
      check_read(other, A_CONTROL, 32'h3);

      check_write(d, A_ID_RANGE, range_value(0, 1), 32'd0, 1'b1);
      check_read(other, A_ID_RANGE, own_range);

      // range writes need snoop injection disabled
      check_write(d, A_CONTROL, 32'h1, 32'h1);
      check_read(other, A_CONTROL, 32'h1);
      check_write(d, A_ID_RANGE, range_value(1 + d, 5), range_value(1 + d, 5));
      check_read(other, A_ID_RANGE, range_value(1 + d, 5));
      check_write(d, A_ID_RANGE, range_value(24, 5), 32'd0, 1'b1);
      check_read(other, A_ID_RANGE, range_value(1 + d, 5));
      check_write(d, A_ID_RANGE, range_value(25, 3), range_value(25, 3));
      check_read(other, A_ID_RANGE, range_value(25, 3));
      check_write(d, A_ID_RANGE, own_range, own_range);
      check_write(other, A_CONTROL, 32'h3, 32'h3);

      // read-only, unmapped and unaligned addresses
      check_write(d, A_ID, 32'h0000_0707, 32'd0, 1'b1);
      check_read(other, A_ID, {19'd0, 5'(DEPTH), 5'd0, 3'(stop)});
      check_write(d, A_INFLIGHT, 32'h0000_00FF, 32'd0, 1'b1);
      check_read(d, 8'h20, 32'd0, 1'b1);
      check_read(d, 8'h05, 32'd0, 1'b1);
      check_read(d, 8'hFC, 32'd0, 1'b1);
      check_write(d, 8'h05, 32'h0000_0000, 32'd0, 1'b1);
      check_write(d, 8'h1D, 32'h1234_5678, 32'd0, 1'b1);
      check_read(other, A_CONTROL, 32'h3);
      check_read(other, A_SCRATCH, value);
      check_write(d, A_HOLD, 32'hFFFF_FFFF, 32'd0);
      check_read(other, A_HOLD, 32'd0);
    end
    expect_quiet("configuration", 4);
  endtask

  // sticky error bits
  task automatic error_test();
    flit_t flit;

    for (int d = 0; d < 2; d++) begin
      flit = make_flit(T_INVALID, stop, BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(flit);
      flit = make_flit(T_REQ, 9 + d, BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(flit);
      flit = make_flit(T_CFG_ACK, stop, BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(flit);
    end
    expect_quiet("malformed flits", 12);
    check_read(WEST, A_ERROR, 32'h1 << E_MALFORMED);

    inject(make_flit(T_CFG_RD, (stop + 1) % 8, 0, 0, new_tag(), {rand64(), rand64()}), "CFG_RD from the cluster");
    inject(make_flit(T_REQ, stop, 0, 0, new_tag(), {rand64(), rand64()}), "REQ to the stop itself");
    inject(make_flit(T_RSP, 12, 0, 0, new_tag(), {rand64(), rand64()}), "RSP to node 12");
    inject(make_flit(T_COMBINE, (stop + 2) % 8, 0, 0, new_tag(), {rand64(), rand64()}), "COMBINE from the cluster");
    expect_quiet("flits dropped at the inject channel", 12);

    // a reply for an IDLE entry
    reply_queue.push_back('{5'(reset_first((stop + 3) % 8)), 1'b1, 1'b0, 1'b1, 1'b0, rand64()});
    expect_quiet("reply for an idle entry", 6);
    check_read(EAST, A_ERROR, (32'h1 << E_MALFORMED) | (32'h1 << E_INJECT) | (32'h1 << E_BAD_REPLY));

    check_write(EAST, A_ERROR, 32'h1 << E_INJECT, (32'h1 << E_MALFORMED) | (32'h1 << E_BAD_REPLY));
    check_read(WEST, A_ERROR, (32'h1 << E_MALFORMED) | (32'h1 << E_BAD_REPLY));
    check_write(WEST, A_ERROR, 32'hFFFF_FFFF, 32'd0);
    check_read(EAST, A_ERROR, 32'd0);
  endtask

  // unicast routing, ejection and forwarding
  task automatic route_test();
    flit_t flit;
    flit_t ejected [2];
    longint at;
    int port;

    for (int dest = 0; dest <= BRIDGE; dest++) begin
      if (dest == stop) continue;
      flit = make_flit(dest % 2 ? T_RSP : T_REQ, dest, int'(rand64() % 16), int'(rand64() % 32), new_tag(),
                       {rand64(), rand64()});
      inject(flit, "unicast");
      port = port_of(route_clockwise(stop, dest));
      expect_out(port, with_src_tid(flit, stop, 0), $sformatf("unicast from stop %0d to node %0d", stop, dest), at);
      expect_quiet($sformatf("unicast to node %0d on one port only", dest), 3);
    end

    for (int d = 0; d < 2; d++) begin
      flit = make_flit(T_REQ, (stop + 5) % 8, BRIDGE, 2, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(flit);
      expect_out(d, flit, "passing unicast", at);
      check(at - sent_at[d] == 2, $sformatf("passing unicast crossed in %0d cycles", at - sent_at[d]));

      flit = make_flit(T_RSP, stop, (stop + 3) % 8, 1, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(flit);
      expect_eject(flit, $sformatf("unicast for the stop on %s_in", port_name(d)));
    end

    // both ejection queues behind a stalled eject channel
    eject_stall = 1;
    for (int d = 0; d < 2; d++) begin
      ejected[d] = make_flit(T_REQ, stop, BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(ejected[d]);
    end
    expect_quiet("eject channel stalled", 12);
    eject_stall = 0;
    tick(6);
    check(eject_log.size() == 2, $sformatf("%0d of 2 flits ejected after the stall", eject_log.size()));
    if (eject_log.size() == 2)
      check((eject_log[0].flit === ejected[0] && eject_log[1].flit === ejected[1])
            || (eject_log[0].flit === ejected[1] && eject_log[1].flit === ejected[0]),
            "flits ejected after the stall differ from those sent");
    eject_log.delete();
    expect_quiet("unicasts", 4);
  endtask

  // the stop's own broadcasts and their direction
  task automatic own_snoop(bit clockwise, int tid, string what, output flit_t snoop);
    flit_t offered;
    longint at;

    offered = random_snoop();
    inject(offered, what);
    snoop = stamped_snoop(offered, tid);
    expect_out(port_of(clockwise), snoop, what, at);
  endtask

  task automatic own_snoop_either(int tid, string what, output flit_t snoop, output bit clockwise);
    flit_t offered;
    longint at;
    longint deadline;
    int d;

    offered = random_snoop();
    inject(offered, what);
    snoop = stamped_snoop(offered, tid);
    deadline = cycle + 60;
    while (out_log[EAST].size() == 0 && out_log[WEST].size() == 0 && cycle < deadline) tick();
    d = out_log[EAST].size() > 0 ? EAST : WEST;
    clockwise = port_of(1'b1) == d;
    expect_out(d, snoop, what, at);
  endtask

  task automatic return_snoop(flit_t snoop, bit clockwise, string what);
    flit_t combine;
    longint at;
    int d;

    d = port_of(clockwise);
    combine = combine_of(snoop);
    send_queue[d].push_back(snoop);
    expect_out(d, combine, {what, " turned into a COMBINE"}, at);
    send_queue[d].push_back(combine);
    expect_eject(combine, {what, " combined response"});
  endtask

  task automatic snoop_test();
    flit_t first;
    flit_t second;
    flit_t third;
    flit_t waiting;
    flit_t unicast;
    bit first_clockwise;
    longint at;
    int base;

    base = reset_first(stop);
    own_snoop(1'b1, base, "first SNOOP after reset, clockwise", first);
    own_snoop(1'b0, base + 1, "second SNOOP, counterclockwise", second);
    check_read(EAST, A_INFLIGHT, 32'b11 << base);

    // an own ID in flight rejects a range write
    check_write(WEST, A_CONTROL, 32'h1, 32'h1);
    check_write(EAST, A_ID_RANGE, range_value(base, 2), 32'd0, 1'b1);
    inject(make_flit(T_SNOOP, 0, 0, 0, new_tag(), {rand64(), rand64()}), "SNOOP with injection disabled");
    expect_quiet("SNOOP with injection disabled", 6);
    check_read(WEST, A_ERROR, 32'h1 << E_INJECT);
    check_write(WEST, A_ERROR, 32'h1 << E_INJECT, 32'd0);

    return_snoop(second, 1'b0, "second SNOOP");
    return_snoop(first, 1'b1, "first SNOOP");
    check_read(WEST, A_INFLIGHT, 32'd0);
    check_write(EAST, A_ID_RANGE, range_value(base, 2), range_value(base, 2));

    check_write(EAST, A_CONTROL, 32'h7, 32'h7);
    own_snoop(1'b1, base, "clockwise SNOOP", first);
    own_snoop(1'b1, base + 1, "second clockwise SNOOP", second);
    return_snoop(first, 1'b1, "clockwise SNOOP");
    return_snoop(second, 1'b1, "second clockwise SNOOP");

    check_write(WEST, A_CONTROL, 32'hB, 32'hB);
    own_snoop(1'b0, base, "counterclockwise SNOOP", first);
    return_snoop(first, 1'b0, "counterclockwise SNOOP");

    // code 3 alternates like code 0, and a SNOOP waits in the edge register for a free owned ID
    check_write(EAST, A_CONTROL, 32'hF, 32'hF);
    own_snoop_either(base, "SNOOP under direction code 3", first, first_clockwise);
    own_snoop(!first_clockwise, base + 1, "alternating SNOOP under direction code 3", second);
    waiting = random_snoop();
    inject(waiting, "SNOOP with no free ID");
    unicast = make_flit(T_REQ, dest_on(EAST), 0, 0, new_tag(), {rand64(), rand64()});
    inject_queue.push_back(unicast);
    expect_quiet("SNOOP waits for a free ID", 10);
    check(inject_queue.size() == 1, "cl_inj_ready high while a SNOOP waits for a free ID");
    return_snoop(first, first_clockwise, "SNOOP under direction code 3");
    third = stamped_snoop(waiting, base);
    expect_out(port_of(first_clockwise), third, "SNOOP sent once its ID was freed", at);
    wait_until(cycle + 20);
    check(inject_queue.size() == 0, "unicast behind the waiting SNOOP not taken");
    inject_queue.delete();
    expect_out(EAST, with_src_tid(unicast, stop, 0), "unicast behind the waiting SNOOP", at);
    return_snoop(second, !first_clockwise, "alternating SNOOP under direction code 3");
    return_snoop(third, first_clockwise, "SNOOP sent once its ID was freed");
    check_read(EAST, A_INFLIGHT, 32'd0);

    check_write(WEST, A_CONTROL, 32'h1, 32'h1);
    check_write(EAST, A_ID_RANGE, range_value(reset_first(stop), reset_count(stop)),
                range_value(reset_first(stop), reset_count(stop)));
    check_write(WEST, A_CONTROL, 32'h3, 32'h3);
    expect_quiet("own broadcasts", 4);
  endtask

  // A SNOOP taken while snoop injection is enabled can still wait for a full injection queue when
  // software disables injection, reads INFLIGHT as zero and writes an empty range. The queue frees an
  // entry in a different cycle about the range write at each offset. The write is rejected at every
  // offset: for a SNOOP that has left, because its ID is in flight, and for one that still waits,
  // because the write would leave it no ID. The offsets must meet both, so that the cycles on either
  // side of the write are covered. The SNOOP then goes on with the first ID of the range, and the
  // write repeated once INFLIGHT reads zero again is accepted.
  task automatic range_under_snoop_test();
    flit_t unicast [4];
    flit_t waiting;
    flit_t snoop;
    logic [31:0] own_range;
    logic [31:0] empty_range;
    logic [31:0] rdata;
    bit rejected;
    int left_count;
    longint at;
    longint base;
    longint written_at;
    int d;
    int other;

    d = port_of(1'b1);
    other = 1 - d;
    own_range = range_value(reset_first(stop), reset_count(stop));
    empty_range = range_value(reset_first(stop), 0);
    left_count = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      snoop_behind_full_queue(d, other, unicast, waiting);

      // two credits let one queued flit go
      base = cycle + 6;
      credit_due[d].push_back(base + offset);
      credit_due[d].push_back(base + offset + 1);
      credits_held[d] -= 2;
      wait_until(base - 1);
      config_access(other, 1'b1, A_ID_RANGE, empty_range, rdata, rejected);
      written_at = sent_at[other] + 1;
      expect_out(d, with_src_tid(unicast[0], stop, 0), "unicast ahead of the waiting SNOOP", at);
      tick(8);
      check(out_log[d].size() == 0, $sformatf("flit sent with one credit, offset %0d", offset));
      check(rejected, $sformatf("empty range write under a waiting SNOOP accepted, offset %0d", offset));
      check(rdata == own_range, $sformatf("rejected range write acknowledged with %08x", rdata));
      check(left_at > injected_at, $sformatf("SNOOP still in the edge register with a free queue entry, offset %0d",
                                             offset));
      if (left_at <= written_at) left_count++;
      check_read(other, A_INFLIGHT, 32'h1 << reset_first(stop));

      // the SNOOP goes on with the first ID of the range
      credit_auto[d] = 1;
      release_credits(d, credits_held[d]);
      for (int i = 1; i < 4; i++) expect_out(d, with_src_tid(unicast[i], stop, 0), "queued unicast", at);
      snoop = stamped_snoop(waiting, reset_first(stop));
      expect_out(d, snoop, $sformatf("SNOOP waiting through a range write, offset %0d", offset), at);
      return_snoop(snoop, 1'b1, "SNOOP waiting through a range write");
      check_read(other, A_INFLIGHT, 32'd0);
      check_write(other, A_ID_RANGE, empty_range, empty_range);
      check_write(other, A_ID_RANGE, own_range, own_range);
    end
    check(left_count > 0 && left_count < 7,
          $sformatf("the SNOOP left ahead of the range write at %0d of 7 offsets", left_count));
    check_write(other, A_CONTROL, 32'h3, 32'h3);
    expect_quiet("range write under a waiting SNOOP", 4);
  endtask

  // Fixes the SNOOP direction to the clockwise output, spends its credits, fills its injection queue
  // with four unicasts, has a SNOOP taken behind them and then disables snoop injection, with the
  // direction kept, and reads INFLIGHT as zero: the first steps of the ID_RANGE procedure.
  task automatic snoop_behind_full_queue(int d, int other, output flit_t unicast [4], output flit_t waiting);
    flit_t passing;
    longint at;
    longint deadline;

    check_write(other, A_CONTROL, 32'h7, 32'h7);
    deadline = cycle + 20;
    while (credit_due[d].size() > 0 && cycle < deadline) tick();
    tick(2);
    credit_auto[d] = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      passing = make_flit(T_REQ, other_stop(i), BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(passing);
      expect_out(d, passing, "flit spending a credit", at);
    end
    for (int i = 0; i < 4; i++) begin
      unicast[i] = make_flit(T_REQ, dest_on(d), 0, 0, new_tag(), {rand64(), rand64()});
      inject(unicast[i], "unicast filling the injection queue");
    end
    waiting = random_snoop();
    inject(waiting, "SNOOP behind a full injection queue");
    check_write(other, A_CONTROL, 32'h5, 32'h5);
    check_read(other, A_INFLIGHT, 32'd0);
  endtask

  // A range write under a waiting SNOOP that gives the stop IDs is accepted, and the SNOOP goes on
  // with the first ID of the new range. A stop that owns no ID takes a SNOOP, which waits with
  // cl_inj_ready low; an empty range written then is accepted and leaves it waiting, and a range
  // that gives the stop IDs lets it go on.
  task automatic range_gift_test();
    flit_t unicast [4];
    flit_t waiting;
    flit_t snoop;
    flit_t behind;
    logic [31:0] own_range;
    logic [31:0] new_range;
    logic [31:0] empty_range;
    longint at;
    int new_first;
    int d;
    int other;

    d = port_of(1'b1);
    other = 1 - d;
    own_range = range_value(reset_first(stop), reset_count(stop));
    empty_range = range_value(reset_first(stop), 0);
    new_first = (reset_first(stop) + 8) % 24;
    new_range = range_value(new_first, 2);

    // a new range under a SNOOP that waits for room
    snoop_behind_full_queue(d, other, unicast, waiting);
    check_write(other, A_ID_RANGE, new_range, new_range);
    credit_auto[d] = 1;
    release_credits(d, credits_held[d]);
    for (int i = 0; i < 4; i++) expect_out(d, with_src_tid(unicast[i], stop, 0), "queued unicast", at);
    snoop = stamped_snoop(waiting, new_first);
    expect_out(d, snoop, "SNOOP with an ID of the range written while it waited", at);
    return_snoop(snoop, 1'b1, "SNOOP with an ID of the new range");
    check_read(other, A_INFLIGHT, 32'd0);

    // a stop that owns no ID
    check_write(other, A_ID_RANGE, empty_range, empty_range);
    check_write(other, A_CONTROL, 32'h7, 32'h7);
    waiting = random_snoop();
    inject(waiting, "SNOOP at a stop that owns no ID");
    behind = make_flit(T_REQ, dest_on(d), 0, 0, new_tag(), {rand64(), rand64()});
    inject_queue.push_back(behind);
    expect_quiet("SNOOP waits at a stop that owns no ID", 10);
    check(inject_queue.size() == 1, "cl_inj_ready high while a SNOOP waits at a stop that owns no ID");
    check_write(other, A_CONTROL, 32'h5, 32'h5);
    check_read(other, A_INFLIGHT, 32'd0);
    check_write(other, A_ID_RANGE, empty_range, empty_range);
    expect_quiet("SNOOP waits through an empty range write", 10);
    check(inject_queue.size() == 1, "cl_inj_ready high after an empty range write at a stop that owns no ID");
    check_write(other, A_ID_RANGE, own_range, own_range);
    snoop = stamped_snoop(waiting, reset_first(stop));
    expect_out(d, snoop, "SNOOP once the stop was given IDs", at);
    wait_until(cycle + 10);
    check(inject_queue.size() == 0, "unicast behind the SNOOP not taken once the stop was given IDs");
    inject_queue.delete();
    expect_out(d, with_src_tid(behind, stop, 0), "unicast behind the SNOOP", at);
    return_snoop(snoop, 1'b1, "SNOOP once the stop was given IDs");
    check_read(other, A_INFLIGHT, 32'd0);
    check_write(other, A_CONTROL, 32'h3, 32'h3);
    expect_quiet("range writes that give a stop IDs", 4);
  endtask

  // broadcasts of other stops
  task automatic combine_test();
    flit_t snoop;
    flit_t combine;
    flit_t passing;
    reply_t reply;
    longint at;
    int origin;
    int tid;

    for (int d = 0; d < 2; d++) begin
      origin = (stop + 1 + 2 * d) % 8;
      tid = reset_first(origin);
      snoop = make_flit(T_SNOOP, origin, origin, tid, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(snoop);
      expect_out(d, snoop, "SNOOP of another stop forwarded", at);
      check(at - sent_at[d] == 2, $sformatf("SNOOP crossed in %0d cycles", at - sent_at[d]));
      expect_eject(snoop, "SNOOP copy");

      // clean data into an empty field, then dirty data over clean data
      reply = '{5'(tid), d == EAST, d == WEST, 1'b1, d == WEST, rand64()};
      reply_queue.push_back(reply);
      tick(6);
      combine = combine_of(snoop);
      combine[56 + origin] = 1'b1;
      if (d == WEST) begin
        combine[127:64] = rand64();
        combine[51] = 1'b1;
      end
      send_queue[d].push_back(combine);
      expect_out(d, merge(combine, stop, reply.shared, reply.dirty, reply.data_valid, reply.retry, reply.data),
                 "COMBINE merged with the reply", at);
      check(at - sent_at[d] == 2, $sformatf("COMBINE crossed in %0d cycles", at - sent_at[d]));
    end

    // a late reply parks the COMBINE off the bypass
    for (int d = 0; d < 2; d++) begin
      origin = (stop + 5 + d) % 8;
      tid = reset_first(origin) + 1;
      snoop = make_flit(T_SNOOP, origin, origin, tid, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(snoop);
      expect_out(d, snoop, "SNOOP with a late reply", at);
      expect_eject(snoop, "SNOOP copy with a late reply");
      combine = combine_of(snoop);
      send_queue[d].push_back(combine);
      passing = make_flit(T_RSP, (stop + 6) % 8, BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(passing);
      expect_out(d, passing, "unicast behind a parked COMBINE", at);
      expect_quiet("COMBINE parked until its reply", 8);
      reply = '{5'(tid), 1'b1, 1'b1, 1'b1, 1'b0, rand64()};
      reply_queue.push_back(reply);
      expect_out(d, merge(combine, stop, 1'b1, 1'b1, 1'b1, 1'b0, reply.data), "parked COMBINE re-entered", at);
      check(at - replied_at >= 2 && at - replied_at <= 6,
            $sformatf("parked COMBINE left %0d cycles after its reply", at - replied_at));
    end
    check_read(EAST, A_HOLD, 32'd0);
    check_read(WEST, A_ERROR, 32'd0);
    expect_quiet("broadcasts of other stops", 4);
  endtask

  // replies placed by cycle against the SNOOP and the COMBINE at the merge stage
  // A flit put on the input pins in cycle P is at the merge stage in P + 1, and a reply on cl_rep_*
  // in cycle N is judged by its entry's state in N and written at the end of N + 1.
  function automatic flit_t read_request(logic [7:0] address);
    logic [127:0] data;
    data = {rand64(), rand64()};
    data[7:0] = address;
    return make_flit(T_CFG_RD, stop, BRIDGE, 0, new_tag(), data);
  endfunction

  function automatic flit_t ack_of(flit_t request, logic [31:0] rdata);
    return make_flit(T_CFG_ACK, BRIDGE, stop, 0, request[143:128], {95'd0, 1'b0, rdata});
  endfunction

  function automatic reply_t make_reply(int tid, bit dirty);
    return '{5'(tid), 1'b1, dirty, 1'b1, dirty, rand64()};
  endfunction

  function automatic flit_t merged(flit_t combine, reply_t reply);
    return merge(combine, stop, reply.shared, reply.dirty, reply.data_valid, reply.retry, reply.data);
  endfunction

  // a SNOOP of another stop through port d, its copy taken, and no reply yet
  task automatic snooped(int d, int tid, string what, output flit_t snoop);
    longint at;
    int origin;
    origin = (stop + 1 + int'(rand64() % 7)) % 8;
    snoop = make_flit(T_SNOOP, origin, origin, tid, new_tag(), {rand64(), rand64()});
    send_queue[d].push_back(snoop);
    expect_out(d, snoop, what, at);
    expect_eject(snoop, {what, ", copy"});
  endtask

  // the COMBINE on port d's pins in cycle Q and its reply on cl_rep_* in cycle Q + offset
  task automatic combine_with_reply(int d, flit_t snoop, reply_t reply, int offset, int leaves, string what);
    flit_t combine;
    longint sent;
    longint at;
    combine = combine_of(snoop);
    if (offset < 0) begin
      reply_queue.push_back(reply);
      tick(-offset);
    end
    send_queue[d].push_back(combine);
    if (offset == 0) reply_queue.push_back(reply);
    tick();
    sent = cycle;
    check(sent_at[d] == sent, $sformatf("%s: COMBINE not sent when queued", what));
    if (offset > 0) begin
      tick(offset - 1);
      reply_queue.push_back(reply);
    end
    expect_out(d, merged(combine, reply), what, at);
    check(replied_at == sent + offset, $sformatf("%s: reply taken in cycle %0d, not %0d", what, replied_at, sent + offset));
    check(at == sent + leaves, $sformatf("%s: COMBINE left %0d cycles after it reached the pins, not %0d", what,
                                         at - sent, leaves));
  endtask

  task automatic reply_test(int d);
    flit_t snoop;
    flit_t combine;
    flit_t second;
    flit_t first_read;
    flit_t second_read;
    flit_t write;
    reply_t stale;
    reply_t reply;
    longint sent;
    longint at;
    int other_port;
    int tid;
    logic [127:0] data;

    other_port = 1 - d;
    tid = reset_first((stop + 4) % 8) + 2;

    // a reply taken as its SNOOP is at the merge stage finds the entry IDLE and is dropped, and a read
    // at the merge stage returns bad_reply from the second cycle after the reply
    snoop = make_flit(T_SNOOP, (stop + 4) % 8, (stop + 4) % 8, tid, new_tag(), {rand64(), rand64()});
    stale = make_reply(tid, 1'b1);
    send_queue[d].push_back(snoop);
    tick();
    sent = cycle;
    check(sent_at[d] == sent, "SNOOP with a stale reply not sent when queued");
    reply_queue.push_back(stale);
    first_read = read_request(A_ERROR);
    send_queue[other_port].push_back(first_read);
    tick();
    second_read = read_request(A_ERROR);
    send_queue[d].push_back(second_read);
    expect_out(d, snoop, "SNOOP with a stale reply", at);
    expect_out(other_port, ack_of(first_read, 32'h0), "ERROR read as the stale reply is judged", at);
    check(at == sent + 3, $sformatf("first ERROR read left in cycle %0d, not %0d", at, sent + 3));
    expect_out(d, ack_of(second_read, 32'h1 << E_BAD_REPLY), "ERROR read a cycle later", at);
    check(at == sent + 4, $sformatf("second ERROR read left in cycle %0d, not %0d", at, sent + 4));
    check(replied_at == sent + 1, $sformatf("stale reply taken in cycle %0d, not %0d", replied_at, sent + 1));
    check(eject_log.size() > 0 && eject_log[0].at == sent + 3,
          $sformatf("SNOOP copy taken %0d cycles after the SNOOP reached the pins, not 3",
                    eject_log.size() > 0 ? eject_log[0].at - sent : -1));
    expect_eject(snoop, "copy of the SNOOP with a stale reply");
    reply = make_reply(tid, 1'b0);
    combine_with_reply(d, snoop, reply, -3, 2, "COMBINE after a stale reply");
    check_write(other_port, A_ERROR, 32'h1 << E_BAD_REPLY, 32'h0);

    // a reply a cycle after the SNOOP's cycle, before its copy is offered, is stored
    snoop = make_flit(T_SNOOP, (stop + 5) % 8, (stop + 5) % 8, tid, new_tag(), {rand64(), rand64()});
    reply = make_reply(tid, 1'b1);
    send_queue[d].push_back(snoop);
    tick(2);
    reply_queue.push_back(reply);
    expect_out(d, snoop, "SNOOP with a reply ahead of its copy", at);
    expect_eject(snoop, "copy of the SNOOP with a reply ahead of it");
    check(replied_at == at && replied_at == sent_at[d] + 2,
          $sformatf("early reply taken %0d cycles after its SNOOP reached the pins, not 2", replied_at - sent_at[d]));
    tick(3);
    combine = combine_of(snoop);
    send_queue[d].push_back(combine);
    expect_out(d, merged(combine, reply), "COMBINE after a reply ahead of the copy", at);
    check(at - sent_at[d] == 2, $sformatf("COMBINE after a reply ahead of the copy crossed in %0d cycles", at - sent_at[d]));

    // The COMBINE is at the merge stage a cycle after the pins. A reply two cycles ahead of that is
    // merged in passing, and one a cycle ahead or later parks it, and the parked COMBINE is on the
    // output pins three cycles after its reply was on cl_rep_*.
    snooped(d, tid, "SNOOP before a reply two cycles ahead", snoop);
    combine_with_reply(d, snoop, make_reply(tid, 1'b0), -1, 2, "reply two cycles ahead of the COMBINE");
    snooped(d, tid, "SNOOP before a reply one cycle ahead", snoop);
    combine_with_reply(d, snoop, make_reply(tid, 1'b1), 0, 3, "reply one cycle ahead of the COMBINE");
    snooped(d, tid, "SNOOP before a reply as its COMBINE parks", snoop);
    combine_with_reply(d, snoop, make_reply(tid, 1'b0), 1, 4, "reply as the COMBINE parks");
    snooped(d, tid, "SNOOP before a reply after its COMBINE parked", snoop);
    combine_with_reply(d, snoop, make_reply(tid, 1'b1), 3, 6, "reply after the COMBINE parked");

    // a second reply for the same entry in the next cycle finds its hit being written and is
    // dropped, and a third a cycle later finds it REPLIED
    snooped(d, tid, "SNOOP with three replies", snoop);
    reply = make_reply(tid, 1'b1);
    stale = make_reply(tid, 1'b0);
    reply_queue.push_back(reply);
    reply_queue.push_back(stale);
    reply_queue.push_back(make_reply(tid, 1'b1));
    tick(6);
    check(reply_queue.size() == 0, "three replies not taken");
    combine = combine_of(snoop);
    send_queue[d].push_back(combine);
    expect_out(d, merged(combine, reply), "COMBINE after three replies", at);
    check_write(other_port, A_ERROR, 32'h1 << E_BAD_REPLY, 32'h0);

    // a SNOOP that poisons the entry as a reply is judged wins, and the reply sets no error
    snooped(d, tid, "first of two SNOOPs on one ID", snoop);
    second = make_flit(T_SNOOP, (stop + 6) % 8, (stop + 6) % 8, tid, new_tag(), {rand64(), rand64()});
    send_queue[other_port].push_back(second);
    tick();
    reply_queue.push_back(make_reply(tid, 1'b1));
    expect_out(other_port, second, "second SNOOP on one ID", at);
    expect_eject(second, "copy of the second SNOOP on one ID");
    check(replied_at == sent_at[other_port] + 1,
          $sformatf("reply taken %0d cycles after the second SNOOP, not 1", replied_at - sent_at[other_port]));
    combine = combine_of(snoop);
    combine[50] = 1'b1;
    send_queue[d].push_back(combine_of(snoop));
    expect_out(d, combine, "COMBINE of a poisoned entry", at);
    combine = combine_of(second);
    combine[50] = 1'b1;
    send_queue[other_port].push_back(combine_of(second));
    expect_out(other_port, combine, "COMBINE of the second SNOOP", at);
    check_read(d, A_ERROR, (32'h1 << E_CONFLICT) | (32'h1 << E_COMBINE));
    check_write(d, A_ERROR, 32'h7F, 32'h0);

    // a reply judged SNOOPED as the cluster-present bit is read clear is written over the absent
    // cluster's empty reply, and a COMBINE at the merge stage in between carries the empty reply
    for (int between = 0; between < 2; between++) begin
      snooped(d, tid, "SNOOP before the cluster is marked absent", snoop);
      data = {rand64(), rand64()};
      data[7:0] = A_CONTROL;
      data[63:32] = 32'h2;
      write = make_flit(T_CFG_WR, stop, BRIDGE, 0, new_tag(), data);
      send_queue[other_port].push_back(write);
      tick();
      sent = cycle;
      tick();
      reply = make_reply(tid, 1'b1);
      reply_queue.push_back(reply);
      combine = combine_of(snoop);
      if (between) send_queue[d].push_back(combine);
      expect_out(other_port, ack_of(write, 32'h2), "CONTROL write marking the cluster absent", at);
      check(replied_at == sent + 2, $sformatf("reply taken %0d cycles after the CONTROL write, not 2", replied_at - sent));
      if (!between) begin
        tick(2);
        send_queue[d].push_back(combine);
        expect_out(d, merged(combine, reply), "COMBINE after a reply as the cluster was marked absent", at);
      end else begin
        expect_out(d, combine, "COMBINE merged between a reply and its write", at);
        check(at == sent + 4, $sformatf("COMBINE merged between a reply and its write left in cycle %0d, not %0d", at,
                                        sent + 4));
      end
      check_write(other_port, A_CONTROL, 32'h3, 32'h3);
    end

    check_read(d, A_HOLD, 32'd0);
    check_read(other_port, A_ERROR, 32'd0);
    expect_quiet("reply timing", 4);
  endtask

  // A COMBINE held at a head for a full park buffer writes nothing. With overlapping ranges a SNOOP of
  // its ID on the other port acts at once, and the held COMBINE then finds the entry POISONED.
  task automatic held_test(int d);
    flit_t snoop [3];
    flit_t combine [3];
    flit_t other_snoop;
    flit_t expected;
    reply_t reply [2];
    logic [31:0] hold;
    bit error;
    longint acted;
    longint at;
    string side;
    int other_port;
    int first;

    other_port = 1 - d;
    side = port_of(1'b1) == d ? "clockwise" : "counterclockwise";
    first = reset_first((stop + 4) % 8);
    for (int i = 0; i < 3; i++) begin
      snooped(d, first + i, $sformatf("SNOOP %0d ahead of a %s held COMBINE", i, side), snoop[i]);
      combine[i] = combine_of(snoop[i]);
    end
    for (int i = 0; i < 3; i++) send_queue[d].push_back(combine[i]);
    expect_quiet($sformatf("two COMBINEs parked and a third held at the %s head", side), 10);
    config_access(other_port, 1'b0, A_HOLD, 32'(rand64()), hold, error);
    check(!error && hold != 0, $sformatf("HOLD_CYCLES reads %0d with a %s COMBINE held", hold, side));

    other_snoop = make_flit(T_SNOOP, other_stop(3), other_stop(3), first + 2, new_tag(), {rand64(), rand64()});
    send_queue[other_port].push_back(other_snoop);
    expect_out(other_port, other_snoop, $sformatf("SNOOP on the ID of a %s held COMBINE", side), acted, 40);
    if (acted >= 0)
      check(acted - sent_at[other_port] <= 3,
            $sformatf("SNOOP on the ID of a %s held COMBINE crossed in %0d cycles, not 2 or 3", side,
                      acted - sent_at[other_port]));
    expect_eject(other_snoop, $sformatf("copy of the SNOOP on the ID of a %s held COMBINE", side));
    expected = combine[2];
    expected[50] = 1'b1;
    expect_out(d, expected, $sformatf("%s held COMBINE of a poisoned entry", side), at, 40);
    if (at >= 0 && acted >= 0)
      check(at - acted <= 2, $sformatf("%s held COMBINE left %0d cycles after the SNOOP", side, at - acted));

    expected = combine_of(other_snoop);
    expected[50] = 1'b1;
    send_queue[other_port].push_back(combine_of(other_snoop));
    expect_out(other_port, expected, $sformatf("COMBINE of the SNOOP that met a %s held COMBINE", side), at);

    for (int i = 0; i < 2; i++) begin
      reply[i] = make_reply(first + i, i[0]);
      reply_queue.push_back(reply[i]);
    end
    for (int i = 0; i < 2; i++)
      expect_out(d, merged(combine[i], reply[i]), $sformatf("parked COMBINE %0d beside a %s held one", i, side), at);
    check_read(d, A_ERROR, (32'h1 << E_CONFLICT) | (32'h1 << E_COMBINE));
    check_write(other_port, A_ERROR, 32'h7F, 32'h0);
    check_write(d, A_HOLD, 32'd0, 32'd0);
    expect_quiet($sformatf("%s held COMBINE", side), 4);
  endtask

  // A held COMBINE does not keep back a parked COMBINE of its ID. The parked one is made ready by a
  // SNOOP on the other port while no output credit is free, and its entry is snooped again before the
  // credits return.
  task automatic held_reentry_test(int d);
    flit_t snoop [2];
    flit_t combine [2];
    flit_t passing;
    flit_t other_snoop;
    flit_t again;
    flit_t held;
    flit_t expected;
    reply_t reply;
    longint deadline;
    longint released;
    longint at;
    string side;
    int other_port;
    int first;

    other_port = 1 - d;
    side = port_of(1'b1) == d ? "clockwise" : "counterclockwise";
    first = reset_first((stop + 5) % 8);
    for (int i = 0; i < 2; i++) begin
      snooped(d, first + i, $sformatf("SNOOP %0d ahead of a %s parked COMBINE", i, side), snoop[i]);
      combine[i] = combine_of(snoop[i]);
      send_queue[d].push_back(combine[i]);
    end
    expect_quiet($sformatf("two %s COMBINEs parked", side), 8);

    // spend every credit of the output
    deadline = cycle + 20;
    while (credit_due[d].size() > 0 && cycle < deadline) tick();
    tick(2);
    credit_auto[d] = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      passing = make_flit(T_REQ, other_stop(i), BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(passing);
      expect_out(d, passing, "flit spending a credit beside parked COMBINEs", at);
    end
    check(credits_held[d] == ENTRIES, "output credits not all spent");

    // poisoned, released and snooped again on the other port
    other_snoop = make_flit(T_SNOOP, other_stop(2), other_stop(2), first, new_tag(), {rand64(), rand64()});
    send_queue[other_port].push_back(other_snoop);
    expect_out(other_port, other_snoop, "SNOOP poisoning a parked COMBINE's entry", at);
    expect_eject(other_snoop, "copy of the SNOOP poisoning a parked COMBINE's entry");
    expected = combine_of(other_snoop);
    expected[50] = 1'b1;
    send_queue[other_port].push_back(combine_of(other_snoop));
    expect_out(other_port, expected, "COMBINE of the poisoned entry", at);
    again = make_flit(T_SNOOP, other_stop(4), other_stop(4), first, new_tag(), {rand64(), rand64()});
    send_queue[other_port].push_back(again);
    expect_out(other_port, again, "SNOOP of the parked COMBINE's ID once more", at);
    expect_eject(again, "copy of the SNOOP of the parked COMBINE's ID once more");

    held = combine_of(again);
    send_queue[d].push_back(held);
    expect_quiet($sformatf("%s COMBINE held with no output credit", side), 6);

    // the parked COMBINE leaves first, then the held one, both with the error bit
    credit_auto[d] = 1;
    release_credits(d, credits_held[d]);
    released = cycle;
    expected = combine[0];
    expected[50] = 1'b1;
    expect_out(d, expected, $sformatf("%s parked COMBINE beside a held one of its ID", side), at, 30);
    if (at >= 0)
      check(at - released <= 6, $sformatf("%s parked COMBINE left %0d cycles after the credits returned", side,
                                          at - released));
    expected = held;
    expected[50] = 1'b1;
    expect_out(d, expected, $sformatf("%s held COMBINE behind a parked one of its ID", side), at, 30);

    reply = make_reply(first + 1, 1'b1);
    reply_queue.push_back(reply);
    expect_out(d, merged(combine[1], reply), $sformatf("second %s parked COMBINE", side), at);
    check_read(other_port, A_ERROR, (32'h1 << E_CONFLICT) | (32'h1 << E_COMBINE));
    check_write(d, A_ERROR, 32'h7F, 32'h0);
    check_write(other_port, A_HOLD, 32'd0, 32'd0);
    expect_quiet($sformatf("%s parked and held COMBINEs of one ID", side), 4);
  endtask

  // a ring reset closes the reply and inject channels in its first cycle, while cl_ring_up is still high
  task automatic reset_test();
    longint replied;
    longint injected;
    replied = replied_at;
    injected = injected_at;
    reply_queue.push_back(make_reply(reset_first((stop + 1) % 8), 1'b0));
    inject_queue.push_back(make_flit(T_REQ, dest_on(EAST), 0, 0, new_tag(), {rand64(), rand64()}));
    tick();
    check(cl_ring_up && cl_rep_ready && cl_rep_valid && cl_inj_valid, "reply and injection not offered before the reset");
    ring_rst_n = 1'b0;
    tick();
    check(!cl_ring_up, "cl_ring_up high in the second cycle of the reset");
    tick(4);
    check(replied_at == replied, "reply taken in the first cycle of the ring reset");
    check(injected_at == injected, "flit injected in the first cycle of the ring reset");
    reply_queue.delete();
    inject_queue.delete();
  endtask

  // starvation limit and the token holder
  task automatic token_test(int d);
    flit_t request;
    flit_t passing [8];
    longint at;
    longint start;
    longint deadline;
    int other;

    other = 1 - d;
    check_write(other, A_STARVE, 32'd24, 32'd24);
    hold_token(d);
    deadline = cycle + 20;
    while (credit_due[d].size() > 0 && cycle < deadline) tick();
    tick(2);

    // spend every credit of the output
    credit_auto[d] = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      passing[i] = make_flit(T_REQ, other_stop(i), BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(passing[i]);
    end
    for (int i = 0; i < ENTRIES; i++) expect_out(d, passing[i], "flit spending a credit", at);
    check(credits_held[d] == ENTRIES, "output credits not all spent");

    request = make_flit(T_REQ, dest_on(d), 0, 0, new_tag(), {rand64(), rand64()});
    inject(request, "injection without credits");
    start = injected_at;

    // a token is passed on in the next cycle while the wait is below the limit
    wait_until(start + 8);
    send_token(d);
    tick(4);
    check(tokens_held[d] == 1 && token_seen[d].size() > 0 && token_seen[d][$] == token_in_at[d] + 1,
          $sformatf("%s token not passed on below the starvation limit", port_name(d)));

    // and kept once the limit is reached
    wait_until(start + 24 + 12);
    send_token(d);
    tick(6);
    check(tokens_held[d] == 0 && tokens_in[d] == tokens_out[d] + 1,
          $sformatf("%s token not taken by a starved injection", port_name(d)));

    // below two credits the holder forwards only from a full buffer
    for (int i = 0; i < ENTRIES; i++) begin
      passing[i] = make_flit(T_RSP, other_stop(i + 3), BRIDGE, 0, new_tag(), {rand64(), rand64()});
      send_queue[d].push_back(passing[i]);
    end
    expect_quiet("holder without credits", 14);
    release_credits(d, 1);
    expect_out(d, passing[0], "holder with one credit and a full buffer", at);
    tick(4);
    release_credits(d, 1);
    expect_quiet("holder with one credit and a buffer not full", 10);
    token_loop[d] = 1;
    release_credits(d, 1);
    expect_out(d, with_src_tid(request, stop, 0), "starved injection ahead of the passing head", at);
    tick(2);
    check(token_seen[d].size() > 0 && token_seen[d][$] >= at && token_seen[d][$] <= at + 1,
          $sformatf("%s token not sent on with the starved injection", port_name(d)));
    credit_auto[d] = 1;
    release_credits(d, credits_held[d]);
    for (int i = 1; i < ENTRIES; i++) expect_out(d, passing[i], "flits behind the starved injection", at);
    check_write(other, A_STARVE, 32'd8, 32'd8);
    expect_quiet("starvation", 4);
  endtask

  // no queue injection while another node holds the token
  task automatic away_test(int d);
    flit_t request;
    flit_t passing;
    longint at;
    longint start;

    hold_token(d);
    tick(30);
    request = make_flit(T_RSP, dest_on(d), 0, 0, new_tag(), {rand64(), rand64()});
    inject(request, "injection while the token is away");
    start = injected_at;
    tick(6);
    passing = make_flit(T_REQ, (stop + 4) % 8, BRIDGE, 0, new_tag(), {rand64(), rand64()});
    send_queue[d].push_back(passing);
    expect_out(d, passing, "passing flit while the token is away", at);
    check(at - sent_at[d] == 2, $sformatf("passing flit crossed in %0d cycles", at - sent_at[d]));
    wait_until(start + 40);
    check(out_log[d].size() == 0, $sformatf("%s injection while the token is away", port_name(d)));
    token_loop[d] = 1;
    send_token(d);
    expect_out(d, with_src_tid(request, stop, 0), "injection once the token is back", at);
    check(at > token_in_at[d] && at <= token_in_at[d] + 4,
          $sformatf("injection %0d cycles after the token came back", at - token_in_at[d]));
    expect_quiet("token away", 4);
  endtask

  initial begin
    flit_t first;
    longint at;

    if (!$value$plusargs("stop=%d", stop)) stop = 0;
    stop_id = 3'(stop);
    rng_state = rng_state ^ (64'(stop) << 32);

    // synchronous reset, with a flit offered at the inject channel throughout
    ring_rst_n = 1'b0;
    tick(10);
    active = 1;
    first = make_flit(T_REQ, dest_on(WEST), 0, 0, new_tag(), {rand64(), rand64()});
    inject_queue.push_back(first);
    tick(4);
    check(!cl_ring_up && inject_queue.size() == 1, "cluster port up in reset");
    ring_rst_n = 1'b1;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < ENTRIES; i++) credit_due[d].push_back(cycle + 2 + i);
      token_due[d].push_back(cycle + 3 + 5 * d);
    end
    tick(20);
    check(up_at > 0, "cl_ring_up low after the reset");
    check(injected_at == up_at, "flit not taken in the first cycle of cl_ring_up");
    expect_out(WEST, with_src_tid(first, stop, 0), "first injection after reset", at);
    for (int d = 0; d < 2; d++)
      check(stop_credits[d] == ENTRIES, $sformatf("%s_in_credit returned %0d credits after reset, not %0d",
                                                   port_name(d), stop_credits[d], ENTRIES));

    config_test();
    error_test();
    route_test();
    snoop_test();
    range_under_snoop_test();
    range_gift_test();
    combine_test();
    reply_test(EAST);
    reply_test(WEST);
    held_test(EAST);
    held_test(WEST);
    held_reentry_test(EAST);
    held_reentry_test(WEST);
    token_test(EAST);
    token_test(WEST);
    away_test(EAST);
    away_test(WEST);

    expect_quiet("end of run", 20);
    check_read(EAST, A_ERROR, 32'd0);
    for (int d = 0; d < 2; d++) begin
      while (tokens_in[d] != tokens_out[d] && cycle < WATCHDOG) tick();
      check(tokens_in[d] - tokens_out[d] == 0 && tokens_held[d] + token_due[d].size() == 1,
            $sformatf("%s token lost or duplicated", port_name(d)));
    end
    reset_test();

    if (errors == 0) begin
      $display("stop %0d: %0d checks passed in %0d cycles", stop, checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks, stop %0d", errors, checks, stop);
    end
    $finish;
  end

endmodule
