package ers_tb_pkg;

  typedef logic [159:0] flit_t;

  // flit types
  localparam logic [2:0] T_REQ = 3'd0;
  localparam logic [2:0] T_RSP = 3'd1;
  localparam logic [2:0] T_SNOOP = 3'd2;
  localparam logic [2:0] T_COMBINE = 3'd3;
  localparam logic [2:0] T_CFG_WR = 3'd4;
  localparam logic [2:0] T_CFG_RD = 3'd5;
  localparam logic [2:0] T_CFG_ACK = 3'd6;
  localparam logic [2:0] T_INVALID = 3'd7;

  // ring
  localparam int STOPS = 8;
  localparam int BRIDGE = 8;
  localparam int DEPTH = 28;
  localparam int STARVE_LIMIT_RESET = 8;
  localparam int TOKEN_WAIT = 16;

  // H of the injection wait bound is the time a token holder waits for two credits, taken as
  // the 6-cycle credit loop and two cycles for the downstream stop to forward its head
  localparam int HOLDER_CREDIT_WAIT = 8;

  // stop ERROR bits
  localparam int E_INJECT = 1;
  localparam int E_BAD_REPLY = 2;
  localparam int E_DOUBLE_OWNER = 3;
  localparam int E_ABSENT = 4;
  localparam int E_COMBINE = 5;
  localparam int E_CONFLICT = 6;

  // bridge status bits
  localparam int B_MESH_DOWN = 0;
  localparam int B_MESH_BAD = 1;

  // register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h04;
  localparam logic [7:0] A_ID_RANGE = 8'h08;
  localparam logic [7:0] A_STARVE = 8'h0C;
  localparam logic [7:0] A_ERROR = 8'h10;
  localparam logic [7:0] A_INFLIGHT = 8'h14;
  localparam logic [7:0] A_HOLD = 8'h18;
  localparam logic [7:0] A_SCRATCH = 8'h1C;

  localparam flit_t TID_MASK = flit_t'(5'h1f) << 144;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // field access
  function automatic logic [2:0] f_type(flit_t f);
    return f[159:157];
  endfunction

  function automatic int f_dest(flit_t f);
    return int'(f[156:153]);
  endfunction

  function automatic int f_src(flit_t f);
    return int'(f[152:149]);
  endfunction

  function automatic int f_tid(flit_t f);
    return int'(f[148:144]);
  endfunction

  function automatic logic [15:0] f_tag(flit_t f);
    return f[143:128];
  endfunction

  function automatic flit_t make_flit(logic [2:0] kind, int dest, int src, int tid, logic [15:0] tag, logic [127:0] data);
    return {kind, 4'(dest), 4'(src), 5'(tid), tag, data};
  endfunction

  function automatic bit is_unicast(logic [2:0] kind);
    return kind == T_REQ || kind == T_RSP;
  endfunction

  function automatic int key_of(int src, logic [15:0] tag);
    return src * 65536 + int'(tag);
  endfunction

  // ring order is stops 0 to 3, the bridge, stops 4 to 7
  function automatic int position(int node);
    if (node < 4) return node;
    if (node == BRIDGE) return 4;
    return node + 1;
  endfunction

  function automatic int node_at(int pos);
    if (pos < 4) return pos;
    if (pos == 4) return BRIDGE;
    return pos - 1;
  endfunction

  function automatic int step(int pos, bit cw, int count);
    return cw ? (pos + count) % 9 : (pos + 9 * 2 - count) % 9;
  endfunction

  function automatic bit route_cw(int src, int dest);
    return (position(dest) - position(src) + 9) % 9 <= 4;
  endfunction

  // run state
  longint cycle = 0;
  int errors = 0;
  bit lap_allowed = 0;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // splitmix64, so that runs repeat whatever the simulator seeds
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned rand64();
    longint unsigned z;
    rng_state = rng_state + 64'h9e37_79b9_7f4a_7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int urand(int range);
    return int'(rand64() % longint'(range));
  endfunction

  function automatic bit chance(int permille);
    return urand(1000) < permille;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand64(), rand64()};
  endfunction

  // register model
  logic [3:0] reg_control [STOPS] = '{default: 4'b0011};
  logic [4:0] reg_first [STOPS] = '{default: '0};
  logic [4:0] reg_count [STOPS] = '{default: '0};
  logic [6:0] error_expected [STOPS] = '{default: '0};
  logic [2:0] bridge_error_expected = '0;
  bit alt_cw [STOPS] = '{default: 1'b1};
  bit dir_certain [STOPS] = '{default: 1'b1};

  // reset ID ranges, the spare IDs dealt to the lowest stops
  function automatic int reset_first(int s);
    return s * (DEPTH / 8) + (s < DEPTH % 8 ? s : DEPTH % 8);
  endfunction

  function automatic int reset_count(int s);
    return DEPTH / 8 + (s < DEPTH % 8 ? 1 : 0);
  endfunction

  function automatic logic [31:0] reset_range(int s);
    return 32'((reset_count(s) << 8) | reset_first(s));
  endfunction

  function automatic logic [31:0] id_mask(int first, int count);
    return ((32'h1 << count) - 32'h1) << first;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < STOPS; s++) begin
      reg_control[s] = 4'b0011;
      reg_first[s] = 5'(reset_first(s));
      reg_count[s] = 5'(reset_count(s));
      error_expected[s] = '0;
      alt_cw[s] = 1'b1;
      dir_certain[s] = 1'b1;
    end
    bridge_error_expected = '0;
  endfunction

  function automatic bit present(int s);
    return reg_control[s][0];
  endfunction

  // snoop replies
  typedef struct packed {
    logic present;
    logic shared;
    logic dirty;
    logic data_valid;
    logic retry;
    logic [63:0] data;
  } reply_t;

  typedef struct packed {
    logic [4:0] tid;
    logic shared;
    logic dirty;
    logic data_valid;
    logic retry;
    logic [63:0] data;
    longint due;
  } pending_reply_t;

  pending_reply_t reply_list [STOPS][$];

  // expected flits
  typedef struct packed {
    flit_t flit;
    int dest;
    longint accepted;
    logic may_lose;
  } unicast_t;

  typedef struct packed {
    int orig;
    logic [15:0] tag;
    logic [127:0] data;
    int id;
    logic [4:0] id_first;
    logic [4:0] id_count;
    logic dir_known;
    logic cw;
    logic [7:0] expect_copy;
    logic [7:0] copied;
    reply_t [7:0] reply;
    logic [7:0][15:0] delay;
    logic expected_given;
    logic [127:0] expected_data;
    logic irregular;
    longint accepted;
  } snoop_t;

  typedef struct packed {
    reply_t [7:0] reply;
    logic [7:0][15:0] delay;
    logic expected_given;
    logic [127:0] expected_data;
    logic irregular;
  } snoop_plan_t;

  localparam logic [15:0] HOLD_REPLY = 16'hffff;
  localparam logic [15:0] NO_REPLY = 16'hfffe;

  // A reply put on a stop's cl_rep_* a given number of cycles after the broadcast's copy is
  // taken at another stop, before that stop has its own copy, as only a faulty cluster can.
  typedef struct packed {
    int reference;
    int stop;
    int offset;
    logic shared;
    logic dirty;
    logic data_valid;
    logic retry;
    logic [63:0] data;
  } placed_reply_t;

  unicast_t unicasts [int];
  snoop_t snoops [int];
  snoop_plan_t plans [int];
  longint lost [int];
  longint finished_at [int];

  // counters for run checks
  longint delivered_count [9] = '{default: 0};
  int max_lap_seen [9] = '{default: 0};
  int long_unlapped [9] = '{default: 0};
  int mesh_credit_level = 0;
  longint combines_done = 0;
  longint combine_done_at [int];
  int snoop_ids_seen [int];
  bit record_delivery = 0;
  int log_node = -1;
  int eject_log [$];
  longint unicast_done_at [int];
  longint copy_taken_at [int];
  placed_reply_t placed_replies [int];
  longint unicast_accepted_at [int];
  longint mesh_sent = 0;
  longint mesh_no_credit = 0;
  longint accepted_count [9] = '{default: 0};
  longint copies_done = 0;
  longint worst_latency = 0;
  bit mesh_drop_window = 0;

  // traffic generators
  typedef enum int {GEN_OFF, GEN_RANDOM, GEN_VIRUS, GEN_STREAM} gen_mode_t;
  gen_mode_t gen_mode [9] = '{default: GEN_OFF};
  int gen_rate [9] = '{default: 0};
  int gen_snoop_rate [9] = '{default: 0};
  logic [8:0] gen_dest_mask = 9'h1ff;
  int gen_stream_dest [9] = '{default: 0};
  int gen_late_rate = 0;
  int gen_late_min = 41;
  int gen_late_max = 120;
  int gen_prompt_max = 0;
  int gen_dirty_rate = 250;
  int virus_step [9] = '{default: 0};
  int virus_unicasts [9] = '{default: 0};
  logic [15:0] next_tag [9] = '{default: 16'h0};
  flit_t offer_store [longint];
  longint offer_head [9] = '{default: 0};
  longint offer_tail [9] = '{default: 0};

  localparam logic [127:0] VIRUS_DATA = {4{32'h5a5a_a5a5}};

  // Workload slot schedule, two bits a tag of each node, 32 tags a word: [0] the flit's slot
  // parity, which picks VIRUS_DATA or its complement, and [1] the parity of the cycle in which
  // the recording run took the flit. Written by scripts/virus_activity.py from an RTL run.
  localparam int VIRUS_WORDS = 512;
  logic [63:0] virus_schedule [9 * VIRUS_WORDS];
  bit virus_scheduled = 0;
  longint virus_checked = 0;
  longint virus_matched = 0;

  function automatic logic [1:0] virus_entry(int node, logic [15:0] tag);
    if (int'(tag) >= VIRUS_WORDS * 32) return 2'b00;
    return virus_schedule[node * VIRUS_WORDS + int'(tag) / 32][int'(tag) % 32 * 2 +: 2];
  endfunction

  // outside the workload run the pattern alternates by tag
  function automatic logic [127:0] virus_data(int node, logic [15:0] tag);
    bit phase;
    phase = virus_scheduled ? virus_entry(node, tag)[0] : tag[0];
    return phase ? ~VIRUS_DATA : VIRUS_DATA;
  endfunction

  function automatic logic [15:0] new_tag(int node);
    logic [15:0] tag;
    tag = next_tag[node];
    next_tag[node] = next_tag[node] + 16'd1;
    return tag;
  endfunction

  function automatic bit gen_offer(int node, output flit_t f);
    int dest;
    int pos;
    bit cw;
    logic [15:0] tag;
    logic [127:0] data;
    f = '0;
    case (gen_mode[node])
      GEN_RANDOM: begin
        if (!chance(gen_rate[node])) return 0;
        if (node < STOPS && chance(gen_snoop_rate[node]) && reg_control[node][1]) begin
          f = make_flit(T_SNOOP, urand(16), urand(16), urand(32), new_tag(node), rand128());
          return 1;
        end
        dest = urand(9);
        if (dest == node || !gen_dest_mask[dest] || (node == BRIDGE && dest == BRIDGE)) return 0;
        f = make_flit(urand(2) == 0 ? T_REQ : T_RSP, dest, urand(16), urand(32), new_tag(node), rand128());
        return 1;
      end
      GEN_STREAM: begin
        f = make_flit(T_REQ, gen_stream_dest[node], urand(16), urand(32), new_tag(node), rand128());
        return 1;
      end
      GEN_VIRUS: begin
        virus_step[node]++;
        tag = new_tag(node);
        data = virus_data(node, tag);
        if (node < STOPS && gen_snoop_rate[node] > 0 && virus_step[node] % gen_snoop_rate[node] == 0) begin
          f = make_flit(T_SNOOP, node, node, 0, tag, data);
          plans[key_of(node, tag)] = virus_plan(node, data);
          return 1;
        end
        virus_unicasts[node]++;
        pos = position(node);
        cw = virus_unicasts[node] % 2 == 0;
        dest = node_at(step(pos, cw, 4));
        f = make_flit(virus_unicasts[node] % 4 < 2 ? T_REQ : T_RSP, dest, node, 0, tag, data);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Explicit offers sit in an associative array, because queue methods on an
  // indexed array of queues lose data inside functions in Verilator 5.046.
  function automatic longint offer_key(int node, longint index);
    return longint'(node) * 64'h1_0000_0000 + index;
  endfunction

  function automatic void offer(int node, flit_t f);
    offer_store[offer_key(node, offer_tail[node])] = f;
    offer_tail[node]++;
  endfunction

  function automatic int offers_waiting(int node);
    return int'(offer_tail[node] - offer_head[node]);
  endfunction

  function automatic bit next_offer(int node, output flit_t f);
    f = '0;
    if (offer_tail[node] != offer_head[node]) begin
      f = offer_store[offer_key(node, offer_head[node])];
      offer_store.delete(offer_key(node, offer_head[node]));
      offer_head[node]++;
      return 1;
    end
    return gen_offer(node, f);
  endfunction

  function automatic reply_t random_reply(bit dirty);
    reply_t r;
    r.present = 1'b1;
    r.shared = urand(2) == 1;
    r.dirty = dirty;
    r.data_valid = dirty ? urand(4) != 0 : urand(3) == 0;
    r.retry = urand(16) == 0;
    r.data = rand64();
    return r;
  endfunction

  function automatic snoop_plan_t random_plan(int orig);
    snoop_plan_t plan;
    int owner;
    plan = '0;
    owner = chance(gen_dirty_rate) ? urand(STOPS) : -1;
    for (int k = 0; k < STOPS; k++) begin
      plan.reply[k] = random_reply(k == owner && k != orig);
      if (gen_late_rate > 0 && chance(gen_late_rate))
        plan.delay[k] = 16'(gen_late_min + urand(gen_late_max - gen_late_min + 1));
      else
        plan.delay[k] = 16'(urand(gen_prompt_max + 1));
    end
    return plan;
  endfunction

  // A workload broadcast's replies carry the upper half of its data, so that the COMBINE keeps its
  // slot's pattern, and a random low byte, so that the merged reply can still be told apart.
  function automatic snoop_plan_t virus_plan(int orig, logic [127:0] data);
    snoop_plan_t plan;
    plan = random_plan(orig);
    for (int k = 0; k < STOPS; k++) plan.reply[k].data[63:8] = data[127:72];
    return plan;
  endfunction

  // combine merge along the COMBINE's path
  function automatic logic [127:0] merge_expect(int orig, bit cw, logic [48:0] carried, reply_t [7:0] reply,
                                                output logic [7:0] double_owner);
    logic [63:0] data;
    logic [7:0] sharers;
    logic owner_valid;
    logic [2:0] owner;
    logic data_valid;
    logic error;
    logic retry;
    int k;
    data = '0;
    sharers = '0;
    owner_valid = 1'b0;
    owner = '0;
    data_valid = 1'b0;
    error = 1'b0;
    retry = 1'b0;
    double_owner = '0;
    for (int i = 1; i < 9; i++) begin
      k = node_at(step(position(orig), cw, i));
      if (k == BRIDGE || !reply[k].present) continue;
      sharers[k] = sharers[k] | reply[k].shared;
      if (reply[k].dirty) begin
        if (owner_valid) begin
          error = 1'b1;
          double_owner[k] = 1'b1;
        end else begin
          owner_valid = 1'b1;
          owner = 3'(k);
        end
      end
      if (reply[k].data_valid && reply[k].dirty) begin
        data = reply[k].data;
        data_valid = 1'b1;
      end else if (reply[k].data_valid && !data_valid) begin
        data = reply[k].data;
        data_valid = 1'b1;
      end
      retry = retry | reply[k].retry;
    end
    return {data, sharers, owner_valid, owner, data_valid, error, retry, carried};
  endfunction

  // passage accounting for the stop throughput figure
  bit account_on = 0;
  longint window_lo = 0;
  longint window_hi = 0;
  longint passages [STOPS][2] = '{default: '{default: 0}};
  longint account_missed = 0;

  // a flit taken in the cycle that the recording run took it keeps the recorded timing
  function automatic void virus_check_taken(int node, flit_t f);
    if (!virus_scheduled || gen_mode[node] != GEN_VIRUS || cycle < window_lo || cycle >= window_hi) return;
    virus_checked++;
    if (virus_entry(node, f_tag(f))[1] == cycle[0]) virus_matched++;
  endfunction

  function automatic int hop_cycles(int from_pos, int to_pos);
    return (from_pos == 4 || to_pos == 4) ? 2 : 3;
  endfunction

  // walk the route backwards from the delivery, one output register per node passed
  function automatic void account(int src, int dest, bit cw, int hops, int laps, longint delivered, int eject_offset);
    int total;
    int pos;
    int prev;
    longint t;
    if (!account_on) return;
    total = hops + 9 * laps;
    pos = step(position(dest), !cw, 1);
    t = delivered - eject_offset;
    for (int i = 0; i < total; i++) begin
      if (pos != 4 && t >= window_lo && t < window_hi)
        passages[node_at(pos)][cw ? 0 : 1]++;
      prev = step(pos, !cw, 1);
      t = t - hop_cycles(prev, pos);
      pos = prev;
    end
  endfunction

  function automatic int hops_between(int src, int dest, bit cw);
    int distance;
    distance = (position(dest) - position(src) + 9) % 9;
    if (!cw) distance = (9 - distance) % 9;
    return distance == 0 ? 9 : distance;
  endfunction

  // injection seen at a cluster port
  function automatic void on_inject(int s, flit_t f);
    logic [2:0] kind;
    int dest;
    int key;
    unicast_t u;
    snoop_t sn;
    snoop_plan_t plan;
    kind = f_type(f);
    dest = f_dest(f);
    key = key_of(s, f_tag(f));
    if (trace) note($sformatf("cluster %0d injects %s", s, flit_text(f)));
    accepted_count[s]++;
    virus_check_taken(s, f);
    if (is_unicast(kind)) begin
      if (dest > 8 || dest == s) begin
        error_expected[s][E_INJECT] = 1'b1;
        return;
      end
      if (dest < STOPS && !present(dest)) begin
        error_expected[dest][E_ABSENT] = 1'b1;
        return;
      end
      if (dest == BRIDGE && mesh_drop_window) begin
        bridge_error_expected[B_MESH_DOWN] = 1'b1;
        return;
      end
      u.flit = make_flit(kind, dest, s, 0, f_tag(f), f[127:0]);
      u.dest = dest;
      u.accepted = cycle;
      u.may_lose = 1'b0;
      if (unicasts.exists(key)) fail($sformatf("bench reused tag %0d of node %0d", f_tag(f), s));
      unicasts[key] = u;
      finished_at.delete(key);
    end else if (kind == T_SNOOP) begin
      if (!reg_control[s][1]) begin
        error_expected[s][E_INJECT] = 1'b1;
        return;
      end
      if (plans.exists(key)) begin
        plan = plans[key];
        plans.delete(key);
      end else begin
        plan = random_plan(s);
      end
      sn = '0;
      sn.orig = s;
      sn.tag = f_tag(f);
      sn.data = f[127:0];
      sn.id = -1;
      sn.id_first = reg_first[s];
      sn.id_count = reg_count[s];
      case (reg_control[s][3:2])
        2'd0: begin
          sn.cw = alt_cw[s];
          sn.dir_known = dir_certain[s];
          alt_cw[s] = !alt_cw[s];
        end
        2'd1: begin
          sn.cw = 1'b1;
          sn.dir_known = 1'b1;
        end
        2'd2: begin
          sn.cw = 1'b0;
          sn.dir_known = 1'b1;
        end
        default: begin
          sn.cw = 1'b1;
          sn.dir_known = 1'b0;
        end
      endcase
      for (int k = 0; k < STOPS; k++) begin
        sn.expect_copy[k] = k != s && present(k);
        sn.reply[k] = plan.reply[k];
        sn.reply[k].present = present(k);
      end
      sn.delay = plan.delay;
      sn.expected_given = plan.expected_given;
      sn.expected_data = plan.expected_data;
      sn.irregular = plan.irregular;
      sn.accepted = cycle;
      if (snoops.exists(key)) fail($sformatf("bench reused snoop tag %0d of stop %0d", f_tag(f), s));
      snoops[key] = sn;
      finished_at.delete(key);
    end else begin
      error_expected[s][E_INJECT] = 1'b1;
    end
  endfunction

  // flit sent by the mesh partner
  function automatic void on_mesh_send(flit_t f);
    int dest;
    unicast_t u;
    dest = f_dest(f);
    if (trace) note($sformatf("mesh sends %s", flit_text(f)));
    mesh_sent++;
    accepted_count[BRIDGE]++;
    virus_check_taken(BRIDGE, f);
    if (is_unicast(f_type(f)) && dest < STOPS) begin
      if (!present(dest)) begin
        error_expected[dest][E_ABSENT] = 1'b1;
        return;
      end
      u.flit = make_flit(f_type(f), dest, BRIDGE, 0, f_tag(f), f[127:0]);
      u.dest = dest;
      u.accepted = cycle;
      u.may_lose = 1'b0;
      unicasts[key_of(BRIDGE, f_tag(f))] = u;
      finished_at.delete(key_of(BRIDGE, f_tag(f)));
    end else begin
      bridge_error_expected[B_MESH_BAD] = 1'b1;
    end
  endfunction

  function automatic string flit_text(flit_t f);
    return $sformatf("%01x/%0d/%0d/%0d/%04x/%032x", f_type(f), f_dest(f), f_src(f), f_tid(f), f_tag(f), f[127:0]);
  endfunction

  function automatic bit was_lost(int key, string where);
    if (lost.exists(key)) begin
      if (cycle - lost[key] > 4) fail($sformatf("%s: flit from before the ring reset delivered %0d cycles after it", where, cycle - lost[key]));
      return 1;
    end
    return 0;
  endfunction

  // unicast delivered to node n (a stop's cluster or the mesh)
  function automatic void deliver_unicast(int n, flit_t f, int eject_offset);
    int key;
    unicast_t u;
    int laps;
    key = key_of(f_src(f), f_tag(f));
    if (!unicasts.exists(key)) begin
      if (finished_at.exists(key))
        fail($sformatf("node %0d received %s a second time, first at cycle %0d", n, flit_text(f), finished_at[key]));
      else if (!was_lost(key, $sformatf("node %0d", n)))
        fail($sformatf("node %0d received a flit that was not sent: %s", n, flit_text(f)));
      return;
    end
    u = unicasts[key];
    unicasts.delete(key);
    finished_at[key] = cycle;
    if (((f ^ u.flit) & ~TID_MASK) != '0)
      fail($sformatf("node %0d received %s, expected %s", n, flit_text(f), flit_text(u.flit)));
    if (u.dest != n)
      fail($sformatf("node %0d received a flit for node %0d", n, u.dest));
    laps = f_tid(f);
    if (laps != 0 && !lap_allowed)
      fail($sformatf("node %0d received %s with lap count %0d where no flit can lap", n, flit_text(f), laps));
    if (laps != 0 && cycle - u.accepted < longint'(laps) * 20)
      fail($sformatf("node %0d received %s with lap count %0d only %0d cycles after it was sent", n, flit_text(f), laps, cycle - u.accepted));
    if (laps == 0 && cycle - u.accepted > 150) long_unlapped[n]++;
    if (laps > max_lap_seen[n]) max_lap_seen[n] = laps;
    if (cycle - u.accepted > worst_latency) worst_latency = cycle - u.accepted;
    delivered_count[n]++;
    if (n == log_node) eject_log.push_back(f_src(f));
    if (record_delivery) begin
      unicast_done_at[key] = cycle;
      unicast_accepted_at[key] = u.accepted;
    end
    if (laps < 31) account(f_src(f), n, route_cw(f_src(f), n), hops_between(f_src(f), n, route_cw(f_src(f), n)), laps, cycle, eject_offset);
    else if (account_on) account_missed++;
  endfunction

  function automatic void check_snoop_id(inout snoop_t sn, input int tid, input string what);
    if (sn.id < 0) begin
      sn.id = tid;
      if (tid < int'(sn.id_first) || tid >= int'(sn.id_first) + int'(sn.id_count))
        fail($sformatf("%s of stop %0d has ID %0d outside its range %0d+%0d", what, sn.orig, tid, sn.id_first, sn.id_count));
    end else if (sn.id != tid) begin
      fail($sformatf("%s of stop %0d tag %04x has ID %0d, first seen as %0d", what, sn.orig, sn.tag, tid, sn.id));
    end
  endfunction

  // flit ejected to cluster s
  function automatic void on_eject(int s, flit_t f);
    int key;
    snoop_t sn;
    pending_reply_t r;
    placed_reply_t placed;
    logic [127:0] expected;
    logic [127:0] other;
    logic [7:0] double_owner;
    logic [7:0] double_other;
    logic [2:0] kind;
    kind = f_type(f);
    key = key_of(f_src(f), f_tag(f));
    if (trace) note($sformatf("cluster %0d receives %s", s, flit_text(f)));
    if (is_unicast(kind)) begin
      deliver_unicast(s, f, 5);
      return;
    end
    if (kind != T_SNOOP && kind != T_COMBINE) begin
      fail($sformatf("cluster %0d received a flit of type %0d: %s", s, kind, flit_text(f)));
      return;
    end
    if (!snoops.exists(key)) begin
      if (finished_at.exists(key))
        fail($sformatf("cluster %0d received %s after its combined response came back at cycle %0d", s, flit_text(f), finished_at[key]));
      else if (!was_lost(key, $sformatf("cluster %0d", s)))
        fail($sformatf("cluster %0d received a broadcast that was not sent: %s", s, flit_text(f)));
      return;
    end
    sn = snoops[key];
    if (f_dest(f) != sn.orig || f_src(f) != sn.orig)
      fail($sformatf("cluster %0d received %s with dest/src not the originator %0d", s, flit_text(f), sn.orig));
    if (kind == T_SNOOP) begin
      if (s == sn.orig || !sn.expect_copy[s] || sn.copied[s])
        fail($sformatf("cluster %0d received an unexpected copy %s (expected copies %02x, seen %02x)", s, flit_text(f), sn.expect_copy, sn.copied));
      if (f[127:0] != sn.data)
        fail($sformatf("cluster %0d received copy %s, data expected %032x", s, flit_text(f), sn.data));
      check_snoop_id(sn, f_tid(f), "copy");
      sn.copied[s] = 1'b1;
      snoops[key] = sn;
      copies_done++;
      if (record_delivery) copy_taken_at[key * 8 + s] = cycle;
      r.tid = 5'(f_tid(f));
      if (placed_replies.exists(key)) begin
        placed = placed_replies[key];
        if (placed.reference == s) begin
          r.shared = placed.shared;
          r.dirty = placed.dirty;
          r.data_valid = placed.data_valid;
          r.retry = placed.retry;
          r.data = placed.data;
          r.due = cycle + longint'(placed.offset) - 1;
          reply_list[placed.stop].push_back(r);
          placed_replies.delete(key);
        end
      end
      if (sn.delay[s] == NO_REPLY) return;
      r.shared = sn.reply[s].shared;
      r.dirty = sn.reply[s].dirty;
      r.data_valid = sn.reply[s].data_valid;
      r.retry = sn.reply[s].retry;
      r.data = sn.reply[s].data;
      r.due = sn.delay[s] == HOLD_REPLY ? NEVER : cycle + longint'(sn.delay[s]) + 1;
      reply_list[s].push_back(r);
      return;
    end
    if (s != sn.orig) begin
      fail($sformatf("cluster %0d received the combined response of stop %0d: %s", s, sn.orig, flit_text(f)));
      return;
    end
    check_snoop_id(sn, f_tid(f), "combined response");
    if (sn.copied != sn.expect_copy)
      fail($sformatf("combined response of stop %0d tag %04x came back before copies %02x were ejected (seen %02x)", s, sn.tag, sn.expect_copy, sn.copied));
    expected = merge_expect(sn.orig, sn.cw, sn.data[48:0], sn.reply, double_owner);
    if (sn.expected_given) begin
      if (sn.dir_known && !sn.irregular && expected != sn.expected_data)
        fail($sformatf("bench merge %032x disagrees with the given expected word %032x (stop %0d tag %04x)", expected, sn.expected_data, s, sn.tag));
      expected = sn.expected_data;
    end else if (!sn.dir_known && f[127:0] != expected) begin
      other = merge_expect(sn.orig, !sn.cw, sn.data[48:0], sn.reply, double_other);
      if (f[127:0] == other) begin
        expected = other;
        double_owner = double_other;
      end
    end
    if (f[127:0] != expected)
      fail($sformatf("combined response at stop %0d tag %04x (%s): data %032x, expected %032x", s, sn.tag, sn.cw ? "cw" : "ccw", f[127:0], expected));
    for (int k = 0; k < STOPS; k++) begin
      if (double_owner[k]) error_expected[k][E_DOUBLE_OWNER] = 1'b1;
    end
    snoops.delete(key);
    finished_at[key] = cycle;
    combines_done++;
    combine_done_at[key] = cycle;
    snoop_ids_seen[key] = sn.id;
    delivered_count[s]++;
    if (cycle - sn.accepted > worst_latency) worst_latency = cycle - sn.accepted;
    account(s, s, sn.cw, 9, 1, cycle, 5);
  endfunction

  // everything in flight is lost at a ring reset
  function automatic void ring_reset_purge();
    foreach (unicasts[key]) lost[key] = cycle;
    foreach (snoops[key]) lost[key] = cycle;
    unicasts.delete();
    snoops.delete();
    plans.delete();
    placed_replies.delete();
    for (int s = 0; s < STOPS; s++) reply_list[s].delete();
    model_reset();
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (unicasts[key]) begin
      if (!unicasts[key].may_lose) count++;
    end
    return count + snoops.size();
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (unicasts[key]) begin
      if (!unicasts[key].may_lose && shown < 6) begin
        fail($sformatf("never delivered: %s accepted at %0d", flit_text(unicasts[key].flit), unicasts[key].accepted));
        shown++;
      end
    end
    foreach (snoops[key]) begin
      if (shown < 10) begin
        fail($sformatf("broadcast of stop %0d tag %04x (accepted %0d, ID %0d) never completed: copies %02x of %02x",
                       snoops[key].orig, snoops[key].tag, snoops[key].accepted, snoops[key].id, snoops[key].copied, snoops[key].expect_copy));
        shown++;
      end
    end
  endfunction

  function automatic void mark_may_lose(int src, int dest, longint since);
    foreach (unicasts[key]) begin
      if ((src < 0 || f_src(unicasts[key].flit) == src) && (dest < 0 || unicasts[key].dest == dest) && unicasts[key].accepted >= since)
        unicasts[key].may_lose = 1'b1;
    end
  endfunction

  function automatic void drop_may_lose();
    int keys [$];
    foreach (unicasts[key]) begin
      if (unicasts[key].may_lose) keys.push_back(key);
    end
    foreach (keys[i]) unicasts.delete(keys[i]);
  endfunction

  // configuration requests
  typedef struct packed {
    int id;
    logic write;
    logic [3:0] node;
    logic [7:0] addr;
    logic [31:0] wdata;
  } cfg_req_t;

  typedef struct packed {
    int id;
    logic lost;
    logic [31:0] rdata;
    logic error;
    longint latency;
  } cfg_rsp_t;

  cfg_req_t cfg_q [$];
  cfg_rsp_t cfg_done [int];
  int cfg_next_id = 1;
  bit cfg_rsp_stall = 0;
  bit cfg_back_to_back = 0;

  // mesh partner settings
  bit mesh_peer_cmd = 1;
  int mesh_depth = 15;
  bit mesh_drain_stall = 0;
  int mesh_drain_credits = 0;
  bit mesh_tight = 0;
  bit mesh_eager = 0;

  // mesh_peer_up is low in the cycles from mesh_down_from to before mesh_down_until; a count above
  // zero in mesh_down_after_send sets them that many cycles after the partner's next flit
  longint mesh_down_from = 0;
  longint mesh_down_until = 0;
  int mesh_down_after_send = 0;

  // ejection back-pressure
  logic [7:0] ej_stall = '0;
  int ej_random_stall = 0;

endpackage
