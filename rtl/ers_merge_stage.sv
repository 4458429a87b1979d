module ers_merge_stage
  import ers_pkg::*;
#(
  parameter int TABLE_DEPTH = 28,
  parameter int EJECT_DEPTH = 4
) (
  input  logic                               clock,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [2:0]                         stop_id,
  input  logic                               cluster_present,
  input  logic [7:0]                         starve_limit,

  // link buffer head
  input  logic                               head_valid,
  input  logic [159:0]                       head_flit,
  input  logic                               buffer_full,
  output logic                               head_pop,
  output logic                               head_table_act,
  output logic                               head_held,
  output logic                               head_config_act,
  input  logic                               head_block,

  // table entry of the head
  input  logic [1:0]                         head_state,
  input  logic                               head_shared,
  input  logic                               head_dirty,
  input  logic                               head_data_valid,
  input  logic                               head_retry,
  input  logic [63:0]                        head_entry_data,
  output logic                               snoop_write,
  output logic                               combine_write,

  // park buffer and its table entry
  input  logic                               park_full,
  output logic                               park_push,
  input  logic                               candidate_valid,
  input  logic [159:0]                       candidate_flit,
  input  logic                               reenter_block,
  input  logic [1:0]                         candidate_state,
  input  logic                               candidate_shared,
  input  logic                               candidate_dirty,
  input  logic                               candidate_data_valid,
  input  logic                               candidate_retry,
  input  logic [63:0]                        candidate_entry_data,
  output logic                               reenter_write,

  // injection and ejection queues
  input  logic                               inject_valid,
  input  logic [159:0]                       inject_flit,
  output logic                               inject_pop,
  input  logic [$clog2(EJECT_DEPTH+1)-1:0]   eject_count,
  output logic                               eject_push,

  // configuration access
  output logic                               config_execute,
  input  logic [31:0]                        config_ack_data,
  input  logic                               config_ack_error,

  // output link
  input  logic                               out_credit,
  input  logic                               token_in,
  output logic [159:0]                       out_flit,
  output logic                               out_valid,
  output logic                               out_token,

  // events
  output logic                               error_malformed,
  output logic                               error_absent_drop,
  output logic                               error_combine,
  output logic                               error_table_conflict,
  output logic                               error_double_owner,
  output logic                               hold_cycle,
  output logic                               own_combine_done
);

  localparam int EJECT_COUNT_W = $clog2(EJECT_DEPTH + 1);

  function automatic logic [159:0] merge_reply(input logic [159:0] flit, input logic [2:0] stop,
                                               input logic shared, input logic dirty, input logic data_valid,
                                               input logic retry, input logic [63:0] data);
    logic [159:0] merged;
    merged = flit;
    if (shared) begin
      merged[CMB_SHARERS_LO + 32'(stop)] = 1'b1;
    end
    if (dirty) begin
      if (flit[CMB_OWNER_VALID]) begin
        merged[CMB_ERROR] = 1'b1;
      end else begin
        merged[CMB_OWNER_VALID] = 1'b1;
        merged[CMB_OWNER_HI:CMB_OWNER_LO] = stop;
      end
    end
    if (data_valid && (dirty || !flit[CMB_DATA_VALID])) begin
      merged[CMB_DATA_HI:CMB_DATA_LO] = data;
      merged[CMB_DATA_VALID] = 1'b1;
    end
    if (retry) begin
      merged[CMB_RETRY] = 1'b1;
    end
    return merged;
  endfunction

  // head decode, from the head register alone
  logic [2:0] head_type;
  logic [3:0] head_dest;
  logic [3:0] head_src;
  logic [4:0] head_tid;
  logic [3:0] own_node;
  logic       head_active;
  logic       is_unicast;
  logic       is_config_request;
  logic       is_ack;
  logic       is_snoop;
  logic       is_combine;
  logic       for_me;
  logic       from_me;
  logic       malformed;
  logic       forward_plain;
  logic       unicast_for_me;
  logic       slot_one;
  logic       slot_two;
  logic       slot_fresh;
  logic       slot_unicast;
  logic       snoop_other;
  logic       snoop_own;
  logic       combine_other;
  logic       combine_own;
  logic       config_for_me;

  assign head_type = head_flit[TYPE_HI:TYPE_LO];
  assign head_dest = head_flit[DEST_HI:DEST_LO];
  assign head_src = head_flit[SRC_HI:SRC_LO];
  assign head_tid = head_flit[TID_HI:TID_LO];
  assign own_node = {1'b0, stop_id};
  assign head_active = head_valid && !head_block;

  assign is_unicast = (head_type == TYPE_REQ) || (head_type == TYPE_RSP);
  assign is_config_request = (head_type == TYPE_CFG_WR) || (head_type == TYPE_CFG_RD);
  assign is_ack = head_type == TYPE_CFG_ACK;
  assign is_snoop = head_type == TYPE_SNOOP;
  assign is_combine = head_type == TYPE_COMBINE;
  assign for_me = head_dest == own_node;
  assign from_me = head_src == own_node;

  // a broadcast needs a stop as source and a table index
  assign malformed = (head_type == TYPE_INVALID)
                  || ((is_unicast || is_config_request || is_ack) && (head_dest > BRIDGE_NODE))
                  || ((is_snoop || is_combine) && ((head_src > 4'd7) || (32'(head_tid) >= TABLE_DEPTH)))
                  || (is_ack && for_me);

  assign forward_plain = !malformed && (is_unicast || is_config_request || is_ack) && !for_me;
  assign unicast_for_me = !malformed && is_unicast && for_me;
  assign snoop_other = !malformed && is_snoop && !from_me;
  assign snoop_own = !malformed && is_snoop && from_me;
  assign combine_other = !malformed && is_combine && !from_me;
  assign combine_own = !malformed && is_combine && from_me;
  assign config_for_me = !malformed && is_config_request && for_me;

  assign head_config_act = head_valid && config_for_me;

  // ejection slots, the last one kept for a flit lapped at least as often as the claim
  logic       claim_valid;
  logic [4:0] claim_lap;
  logic [4:0] raised_lap;
  logic       claim_met;

  assign raised_lap = (head_tid == LAP_MAX) ? LAP_MAX : head_tid + 5'd1;
  assign claim_met = head_tid >= claim_lap;
  assign slot_one = eject_count < EJECT_COUNT_W'(EJECT_DEPTH);
  assign slot_two = eject_count < EJECT_COUNT_W'(EJECT_DEPTH - 1);
  assign slot_fresh = claim_valid ? slot_two : slot_one;
  assign slot_unicast = (claim_valid && !claim_met) ? slot_two : slot_one;

  // head actions
  logic       unicast_eject;
  logic       unicast_lap;
  logic       unicast_absent;
  logic       snoop_copy;
  logic       snoop_pass;
  logic       entry_snooped;
  logic       entry_replied;
  logic       combine_park;
  logic       combine_pass;
  logic       own_eject;
  logic       local_pop;
  logic       pass_request;
  logic       pass_grant;
  logic       reenter_request;
  logic       reenter_grant;
  logic       inject_grant;

  assign unicast_eject = unicast_for_me && cluster_present && slot_unicast;
  assign unicast_lap = unicast_for_me && cluster_present && !slot_unicast;
  assign unicast_absent = unicast_for_me && !cluster_present;
  assign snoop_copy = snoop_other && cluster_present;
  assign snoop_pass = snoop_other && !cluster_present;
  assign own_eject = combine_own && slot_fresh;

  // actions that wait for the table state
  assign entry_snooped = head_state == ENTRY_SNOOPED;
  assign entry_replied = head_state == ENTRY_REPLIED;
  assign combine_park = combine_other && entry_snooped;
  assign combine_pass = combine_other && !entry_snooped;

  assign head_table_act = head_valid && (snoop_other || combine_other);

  // A COMBINE held for a full park buffer writes nothing. From its second cycle at the head it
  // yields its entry to the other head and to parked flits; the flag is registered to keep the
  // table read off the heads' arbitration.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else begin
      head_held <= head_valid && combine_park && park_full;
    end
  end

  assign pass_request = head_active && (forward_plain || unicast_lap || (snoop_copy && slot_fresh) || snoop_pass
                                        || snoop_own || combine_pass || config_for_me);
  assign local_pop = head_active && (malformed || unicast_absent || unicast_eject || own_eject
                                     || (combine_park && !park_full));
  assign head_pop = local_pop || pass_grant;

  assign park_push = head_active && combine_park && !park_full;
  assign eject_push = (head_active && (unicast_eject || own_eject)) || (snoop_copy && pass_grant);
  assign snoop_write = snoop_other && pass_grant;
  assign combine_write = combine_other && pass_grant;
  assign config_execute = config_for_me && pass_grant;
  assign own_combine_done = head_active && own_eject;

  // the claim keeps the highest lap count forwarded for lack of a slot
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_lap <= 5'd0;
    end else if (unicast_lap && pass_grant) begin
      claim_valid <= 1'b1;
      if (!claim_valid || (raised_lap > claim_lap)) begin
        claim_lap <= raised_lap;
      end
    end else if (head_active && unicast_eject && claim_met) begin
      claim_valid <= 1'b0;
    end
  end

  // passing flit variants
  logic [159:0] lap_flit;
  logic [159:0] converted_flit;
  logic [159:0] merged_flit;
  logic [159:0] failed_flit;
  logic [159:0] ack_flit;

  always_comb begin
    lap_flit = head_flit;
    lap_flit[TID_HI:TID_LO] = raised_lap;
  end

  always_comb begin
    converted_flit = head_flit;
    converted_flit[TYPE_HI:TYPE_LO] = TYPE_COMBINE;
    converted_flit[CMB_DATA_HI:CMB_CLEAR_LO] = '0;
  end

  always_comb begin
    ack_flit = head_flit;
    ack_flit[TYPE_HI:TYPE_LO] = TYPE_CFG_ACK;
    ack_flit[DEST_HI:DEST_LO] = BRIDGE_NODE;
    ack_flit[SRC_HI:SRC_LO] = own_node;
    ack_flit[DATA_HI:DATA_LO] = '0;
    ack_flit[CFG_ACK_ERROR] = config_ack_error;
    ack_flit[CFG_RDATA_HI:CFG_RDATA_LO] = config_ack_data;
  end

  assign merged_flit = merge_reply(head_flit, stop_id, head_shared, head_dirty, head_data_valid, head_retry,
                                   head_entry_data);

  always_comb begin
    failed_flit = head_flit;
    failed_flit[CMB_ERROR] = 1'b1;
  end

  // variant chosen from the decode, only the combine waits for the table
  logic [159:0] plain_flit;
  logic [159:0] combine_flit;

  always_comb begin
    if (unicast_lap) begin
      plain_flit = lap_flit;
    end else if (snoop_own) begin
      plain_flit = converted_flit;
    end else if (config_for_me) begin
      plain_flit = ack_flit;
    end else begin
      plain_flit = head_flit;
    end
  end

  assign combine_flit = entry_replied ? merged_flit : failed_flit;

  // re-entering parked combine
  logic         candidate_replied;
  logic [159:0] candidate_merged;
  logic [159:0] candidate_failed;
  logic [159:0] reenter_flit;

  assign candidate_replied = candidate_state == ENTRY_REPLIED;
  assign candidate_merged = merge_reply(candidate_flit, stop_id, candidate_shared, candidate_dirty,
                                        candidate_data_valid, candidate_retry, candidate_entry_data);

  always_comb begin
    candidate_failed = candidate_flit;
    candidate_failed[CMB_ERROR] = 1'b1;
  end

  // the park buffer's ready flag already shows that the entry left SNOOPED, so the request does not
  // wait for the table read. A parked entry sent back to SNOOPED by overlapping ranges re-enters with
  // the error bit set.
  assign reenter_flit = candidate_replied ? candidate_merged : candidate_failed;
  assign reenter_request = candidate_valid && !reenter_block;
  assign reenter_write = reenter_grant;

  // credits and arbitration
  logic has_one;
  logic has_two;
  logic any_grant;
  logic token_holding;
  logic token_for_reenter;

  assign any_grant = pass_grant || reenter_grant || inject_grant;
  assign inject_pop = inject_grant;

  ers_credit_counter #(
    .MAX(8)
  ) credit_counter (
    .clock    (clock),
    .rst_n    (rst_n),
    .credit_in(out_credit),
    .spend    (any_grant),
    .has_one  (has_one),
    .has_two  (has_two)
  );

  ers_inject_arbiter arbiter (
    .clock          (clock),
    .rst_n          (rst_n),
    .starve_limit   (starve_limit),
    .has_one        (has_one),
    .has_two        (has_two),
    .pass_request   (pass_request),
    .reenter_request(reenter_request),
    .inject_request (inject_valid),
    .token_in       (token_in),
    .buffer_full    (buffer_full),
    .pass_grant     (pass_grant),
    .reenter_grant  (reenter_grant),
    .inject_grant   (inject_grant),
    .token_out      (out_token),
    .holding        (token_holding),
    .hold_for_reenter(token_for_reenter)
  );

  // output register
  // the flit loads whenever any source is present, which keeps the gate enable off the grant path
  logic         out_enable;
  logic         out_clock;
  logic         select_pass;
  logic         select_reenter;
  logic [159:0] pass_side;
  logic [159:0] candidate_side;
  logic [159:0] out_next;

  assign out_enable = head_valid || candidate_valid || inject_valid;

  // the flit follows the requests and the arbiter's registers rather than the grants, since out_valid
  // carries the grant. A token holder with two credits serves only its starved candidate, and below two
  // it can grant only the passing head.
  assign select_pass = pass_request && !(token_holding && has_two);
  assign select_reenter = token_holding ? token_for_reenter : reenter_request;
  assign pass_side = combine_other ? combine_flit : plain_flit;
  assign candidate_side = select_reenter ? reenter_flit : inject_flit;
  assign out_next = select_pass ? pass_side : candidate_side;

  ers_clock_gate out_gate (
    .clock      (clock),
    .enable     (out_enable),
    .scan_en    (scan_en),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_flit <= out_next;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= any_grant;
    end
  end

  // events
  logic head_double_owner;
  logic candidate_double_owner;

  assign head_double_owner = entry_replied && head_dirty && head_flit[CMB_OWNER_VALID];
  assign candidate_double_owner = candidate_replied && candidate_dirty && candidate_flit[CMB_OWNER_VALID];

  assign error_malformed = head_active && malformed;
  assign error_absent_drop = head_active && unicast_absent;
  assign error_combine = (combine_write && !entry_replied) || (reenter_grant && !candidate_replied);
  assign error_table_conflict = snoop_write && (head_state != ENTRY_IDLE);
  assign error_double_owner = (combine_write && head_double_owner) || (reenter_grant && candidate_double_owner);
  assign hold_cycle = head_active && combine_park && park_full;

endmodule
