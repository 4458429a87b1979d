module ers_stop
  import ers_pkg::*;
#(
  parameter int COMBINE_DEPTH = 28
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [2:0]   stop_id,

  // east-bound ring
  input  logic [159:0] eb_in_flit,
  input  logic         eb_in_valid,
  input  logic         eb_in_token,
  output logic         eb_in_credit,
  output logic [159:0] eb_out_flit,
  output logic         eb_out_valid,
  output logic         eb_out_token,
  input  logic         eb_out_credit,

  // west-bound ring
  input  logic [159:0] wb_in_flit,
  input  logic         wb_in_valid,
  input  logic         wb_in_token,
  output logic         wb_in_credit,
  output logic [159:0] wb_out_flit,
  output logic         wb_out_valid,
  output logic         wb_out_token,
  input  logic         wb_out_credit,

  // cluster
  input  logic         cl_inj_valid,
  output logic         cl_inj_ready,
  input  logic [159:0] cl_inj_flit,
  output logic         cl_ej_valid,
  input  logic         cl_ej_ready,
  output logic [159:0] cl_ej_flit,
  input  logic         cl_rep_valid,
  output logic         cl_rep_ready,
  input  logic [4:0]   cl_rep_tid,
  input  logic         cl_rep_shared,
  input  logic         cl_rep_dirty,
  input  logic         cl_rep_data_valid,
  input  logic         cl_rep_retry,
  input  logic [63:0]  cl_rep_data,
  output logic         cl_ring_up,

  // test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int EAST = 0;
  localparam int WEST = 1;

  logic clock;
  logic rst_n;

  assign clock = ring_clk;
  assign rst_n = ring_rst_n;

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // strap copy
  // the decode works from a copy of the straps, which is loaded in every cycle and needs no reset, to
  // keep the strap pins off the merge and routing paths
  logic [2:0] stop_id_copy;

  always_ff @(posedge clock) begin
    stop_id_copy <= stop_id;
  end

  // direction 0 is east-bound, which is clockwise in the lower row
  logic [1:0][159:0] in_flit;
  logic [1:0]        in_valid;
  logic [1:0]        in_token;
  logic [1:0]        in_credit;
  logic [1:0][159:0] out_flit;
  logic [1:0]        out_valid;
  logic [1:0]        out_token;
  logic [1:0]        out_credit;
  logic [1:0]        counterclockwise;

  assign in_flit[EAST] = eb_in_flit;
  assign in_flit[WEST] = wb_in_flit;
  assign in_valid = {wb_in_valid, eb_in_valid};
  assign in_token = {wb_in_token, eb_in_token};
  assign out_credit = {wb_out_credit, eb_out_credit};
  assign eb_in_credit = in_credit[EAST];
  assign wb_in_credit = in_credit[WEST];
  assign eb_out_flit = out_flit[EAST];
  assign wb_out_flit = out_flit[WEST];
  assign eb_out_valid = out_valid[EAST];
  assign wb_out_valid = out_valid[WEST];
  assign eb_out_token = out_token[EAST];
  assign wb_out_token = out_token[WEST];
  assign counterclockwise = {!stop_id_copy[2], stop_id_copy[2]};

  // registers
  logic                     cluster_present;
  logic                     snoop_enable;
  logic [1:0]               direction_mode;
  logic [COMBINE_DEPTH-1:0] owned_ids;
  logic [7:0]               starve_limit;
  logic [COMBINE_DEPTH-1:0] inflight;
  logic                     id_available;
  logic [ERR_COUNT-1:0]     error_set;
  logic                     inflight_set;
  logic [4:0]               inflight_set_tid;
  logic                     snoop_waiting;
  logic                     error_inject;
  logic                     eject_absent_drop;
  logic [1:0][31:0]         config_ack_data;
  logic [1:0]               config_ack_error;

  // per-direction wiring
  logic [1:0]                     head_valid;
  logic [1:0][159:0]              head_flit;
  logic [1:0]                     head_pop;
  logic [1:0]                     buffer_full;
  logic [1:0]                     head_table_act;
  logic [1:0]                     head_held;
  logic [1:0]                     head_config_act;
  logic [1:0]                     head_block;
  logic [1:0][4:0]                head_tid;
  logic [1:0]                     snoop_write;
  logic [1:0]                     combine_write;
  logic [1:0]                     park_full;
  logic [1:0]                     park_push;
  logic [1:0]                     candidate_valid;
  logic [1:0][159:0]              candidate_flit;
  logic [1:0][4:0]                candidate_tid;
  logic [1:0]                     reenter_block;
  logic [1:0]                     reenter_write;
  logic [1:0]                     inject_push;
  logic [1:0]                     inject_full;
  logic [1:0]                     inject_empty;
  logic [1:0][159:0]              inject_head;
  logic [1:0]                     inject_pop;
  logic [159:0]                   inject_flit;
  logic [1:0]                     eject_push;
  logic [1:0]                     eject_empty;
  logic [1:0][159:0]              eject_head;
  logic [1:0]                     eject_pop;
  logic [1:0][2:0]                eject_count;
  logic [1:0]                     config_execute;
  logic [1:0]                     config_write;
  logic [1:0][7:0]                config_address;
  logic [1:0][31:0]               config_write_data;
  logic [1:0]                     error_malformed;
  logic [1:0]                     error_absent_drop;
  logic [1:0]                     error_combine;
  logic [1:0]                     error_table_conflict;
  logic [1:0]                     error_double_owner;
  logic [1:0]                     hold_cycle;
  logic [1:0]                     own_combine_done;

  // table read ports 0 and 1 serve the heads, 2 and 3 the park candidates
  logic [3:0][COMBINE_DEPTH-1:0]  read_select;
  logic [1:0][COMBINE_DEPTH-1:0]  candidate_select;
  logic [1:0]                     candidate_slot;
  logic [1:0][1:0][4:0]           slot_tid;
  logic [1:0][1:0]                slot_eligible;
  logic [3:0][1:0]                read_state;
  logic [3:0]                     read_shared;
  logic [3:0]                     read_dirty;
  logic [3:0]                     read_data_valid;
  logic [3:0]                     read_retry;
  logic [3:0][63:0]               read_data;
  logic [COMBINE_DEPTH-1:0][1:0]  entry_state;
  logic                           reply_valid;
  logic [COMBINE_DEPTH-1:0]       reply_hit;
  logic                           reply_shared;
  logic                           reply_dirty;
  logic                           reply_data_valid;
  logic                           reply_retry;
  logic [63:0]                    reply_data;
  logic                           bad_reply;

  // the counterclockwise head waits a cycle when both heads work on one entry, unless the clockwise
  // one is a COMBINE held since the last cycle, which then waits instead
  logic head_table_clash;
  logic head_config_clash;
  logic clockwise_held;

  assign head_table_clash = head_table_act[EAST] && head_table_act[WEST] && (head_tid[EAST] == head_tid[WEST]);
  assign head_config_clash = head_config_act[EAST] && head_config_act[WEST];
  assign clockwise_held = |(head_held & ~counterclockwise);

  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic [1:0] slot_match;

    logic parked_same;

    assign head_tid[d] = head_flit[d][TID_HI:TID_LO];
    assign parked_same = (slot_eligible[EAST][0] && (slot_tid[EAST][0] == head_tid[d]))
                      || (slot_eligible[EAST][1] && (slot_tid[EAST][1] == head_tid[d]))
                      || (slot_eligible[WEST][0] && (slot_tid[WEST][0] == head_tid[d]))
                      || (slot_eligible[WEST][1] && (slot_tid[WEST][1] == head_tid[d]));
    assign head_block[d] = (counterclockwise[d] && ((head_table_clash && !clockwise_held) || head_config_clash))
                        || (head_held[d] && ((!counterclockwise[d] && head_table_clash) || parked_same));

    // a parked flit leaves only when no head and no clockwise candidate works on its entry. Both slots
    // are compared at once and the candidate slot picks the result, to keep the tid mux off the path.
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic head_match;
      logic candidate_match;

      assign head_match = (head_table_act[EAST] && !head_held[EAST] && (head_tid[EAST] == slot_tid[d][k]))
                       || (head_table_act[WEST] && !head_held[WEST] && (head_tid[WEST] == slot_tid[d][k]));
      assign candidate_match = counterclockwise[d]
                            && ((slot_eligible[1-d][0] && !candidate_slot[1-d] && (slot_tid[1-d][0] == slot_tid[d][k]))
                                || (slot_eligible[1-d][1] && candidate_slot[1-d] && (slot_tid[1-d][1] == slot_tid[d][k])));
      assign slot_match[k] = head_match || candidate_match;
    end

    assign reenter_block[d] = candidate_slot[d] ? slot_match[1] : slot_match[0];

    logic [4:0]               tid;
    logic [COMBINE_DEPTH-1:0] head_select;

    assign tid = head_tid[d];

    always_comb begin
      for (int i = 0; i < COMBINE_DEPTH; i++) begin
        head_select[i] = tid == 5'(i);
      end
    end

    assign read_select[d] = head_select;
    assign read_select[2+d] = candidate_select[d];

    assign config_write[d] = head_flit[d][TYPE_HI:TYPE_LO] == TYPE_CFG_WR;
    assign config_address[d] = head_flit[d][CFG_ADDR_HI:CFG_ADDR_LO];
    assign config_write_data[d] = head_flit[d][CFG_WDATA_HI:CFG_WDATA_LO];

    ers_link_buffer #(
      .DEPTH(8)
    ) link_buffer (
      .clock     (clock),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_flit   (in_flit[d]),
      .in_valid  (in_valid[d]),
      .credit_out(in_credit[d]),
      .head_valid(head_valid[d]),
      .head_flit (head_flit[d]),
      .pop       (head_pop[d]),
      .full      (buffer_full[d])
    );

    ers_merge_stage #(
      .TABLE_DEPTH(COMBINE_DEPTH),
      .EJECT_DEPTH(4)
    ) merge_stage (
      .clock               (clock),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .stop_id             (stop_id_copy),
      .cluster_present     (cluster_present),
      .starve_limit        (starve_limit),
      .head_valid          (head_valid[d]),
      .head_flit           (head_flit[d]),
      .buffer_full         (buffer_full[d]),
      .head_pop            (head_pop[d]),
      .head_table_act      (head_table_act[d]),
      .head_held           (head_held[d]),
      .head_config_act     (head_config_act[d]),
      .head_block          (head_block[d]),
      .head_state          (read_state[d]),
      .head_shared         (read_shared[d]),
      .head_dirty          (read_dirty[d]),
      .head_data_valid     (read_data_valid[d]),
      .head_retry          (read_retry[d]),
      .head_entry_data     (read_data[d]),
      .snoop_write         (snoop_write[d]),
      .combine_write       (combine_write[d]),
      .park_full           (park_full[d]),
      .park_push           (park_push[d]),
      .candidate_valid     (candidate_valid[d]),
      .candidate_flit      (candidate_flit[d]),
      .reenter_block       (reenter_block[d]),
      .candidate_state     (read_state[2+d]),
      .candidate_shared    (read_shared[2+d]),
      .candidate_dirty     (read_dirty[2+d]),
      .candidate_data_valid(read_data_valid[2+d]),
      .candidate_retry     (read_retry[2+d]),
      .candidate_entry_data(read_data[2+d]),
      .reenter_write       (reenter_write[d]),
      .inject_valid        (!inject_empty[d]),
      .inject_flit         (inject_head[d]),
      .inject_pop          (inject_pop[d]),
      .eject_count         (eject_count[d]),
      .eject_push          (eject_push[d]),
      .config_execute      (config_execute[d]),
      .config_ack_data     (config_ack_data[d]),
      .config_ack_error    (config_ack_error[d]),
      .out_credit          (out_credit[d]),
      .token_in            (in_token[d]),
      .out_flit            (out_flit[d]),
      .out_valid           (out_valid[d]),
      .out_token           (out_token[d]),
      .error_malformed     (error_malformed[d]),
      .error_absent_drop   (error_absent_drop[d]),
      .error_combine       (error_combine[d]),
      .error_table_conflict(error_table_conflict[d]),
      .error_double_owner  (error_double_owner[d]),
      .hold_cycle          (hold_cycle[d]),
      .own_combine_done    (own_combine_done[d])
    );

    ers_park_buffer #(
      .TABLE_DEPTH(COMBINE_DEPTH)
    ) park_buffer (
      .clock          (clock),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push           (park_push[d]),
      .push_flit      (head_flit[d]),
      .full           (park_full[d]),
      .entry_state    (entry_state),
      .reply_hit      (reply_hit),
      .candidate_valid(candidate_valid[d]),
      .candidate_flit (candidate_flit[d]),
      .candidate_tid  (candidate_tid[d]),
      .candidate_select(candidate_select[d]),
      .candidate_slot (candidate_slot[d]),
      .slot_tid       (slot_tid[d]),
      .slot_eligible  (slot_eligible[d]),
      .remove         (reenter_write[d])
    );

    ers_fifo #(
      .WIDTH(160),
      .DEPTH(4)
    ) inject_queue (
      .clock    (clock),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (inject_push[d]),
      .push_data(inject_flit),
      .full     (inject_full[d]),
      .pop      (inject_pop[d]),
      .head_data(inject_head[d]),
      .empty    (inject_empty[d]),
      .count    ()
    );

    ers_fifo #(
      .WIDTH(160),
      .DEPTH(4)
    ) eject_queue (
      .clock    (clock),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (eject_push[d]),
      .push_data(head_flit[d]),
      .full     (),
      .pop      (eject_pop[d]),
      .head_data(eject_head[d]),
      .empty    (eject_empty[d]),
      .count    (eject_count[d])
    );
  end

  ers_combine_table #(
    .DEPTH     (COMBINE_DEPTH),
    .READ_PORTS(4)
  ) combine_table (
    .clock           (clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_select     (read_select),
    .read_state      (read_state),
    .read_shared     (read_shared),
    .read_dirty      (read_dirty),
    .read_data_valid (read_data_valid),
    .read_retry      (read_retry),
    .read_data       (read_data),
    .entry_state     (entry_state),
    .reply_valid     (reply_valid),
    .reply_tid       (cl_rep_tid),
    .reply_hit       (reply_hit),
    .reply_shared    (reply_shared),
    .reply_dirty     (reply_dirty),
    .reply_data_valid(reply_data_valid),
    .reply_retry     (reply_retry),
    .reply_data      (reply_data),
    .bad_reply       (bad_reply),
    .cluster_present (cluster_present),
    .snoop_write     (snoop_write),
    .combine_write   (combine_write),
    .head_tid        (head_tid),
    .reenter_write   (reenter_write),
    .reenter_tid     (candidate_tid)
  );

  ers_cluster_port #(
    .COMBINE_DEPTH(COMBINE_DEPTH)
  ) cluster_port (
    .clock           (clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stop_id         (stop_id_copy),
    .cl_inj_valid    (cl_inj_valid),
    .cl_inj_ready    (cl_inj_ready),
    .cl_inj_flit     (cl_inj_flit),
    .cl_ej_valid     (cl_ej_valid),
    .cl_ej_ready     (cl_ej_ready),
    .cl_ej_flit      (cl_ej_flit),
    .cl_rep_valid    (cl_rep_valid),
    .cl_rep_ready    (cl_rep_ready),
    .cl_rep_shared   (cl_rep_shared),
    .cl_rep_dirty    (cl_rep_dirty),
    .cl_rep_data_valid(cl_rep_data_valid),
    .cl_rep_retry    (cl_rep_retry),
    .cl_rep_data     (cl_rep_data),
    .cl_ring_up      (cl_ring_up),
    .reply_valid     (reply_valid),
    .reply_shared    (reply_shared),
    .reply_dirty     (reply_dirty),
    .reply_data_valid(reply_data_valid),
    .reply_retry     (reply_retry),
    .reply_data      (reply_data),
    .cluster_present (cluster_present),
    .snoop_enable    (snoop_enable),
    .direction_mode  (direction_mode),
    .owned_ids       (owned_ids),
    .inflight        (inflight),
    .id_available    (id_available),
    .inflight_set    (inflight_set),
    .inflight_set_tid(inflight_set_tid),
    .snoop_waiting   (snoop_waiting),
    .error_inject    (error_inject),
    .error_absent_drop(eject_absent_drop),
    .inject_push_east(inject_push[EAST]),
    .inject_push_west(inject_push[WEST]),
    .inject_flit     (inject_flit),
    .inject_full_east(inject_full[EAST]),
    .inject_full_west(inject_full[WEST]),
    .eject_empty_east(eject_empty[EAST]),
    .eject_empty_west(eject_empty[WEST]),
    .eject_head_east (eject_head[EAST]),
    .eject_head_west (eject_head[WEST]),
    .eject_pop_east  (eject_pop[EAST]),
    .eject_pop_west  (eject_pop[WEST])
  );

  // error sources
  assign error_set[ERR_MALFORMED] = error_malformed != 2'b00;
  assign error_set[ERR_INJECT] = error_inject;
  assign error_set[ERR_BAD_REPLY] = bad_reply;
  assign error_set[ERR_DOUBLE_OWNER] = error_double_owner != 2'b00;
  assign error_set[ERR_ABSENT_DROP] = (error_absent_drop != 2'b00) || eject_absent_drop;
  assign error_set[ERR_COMBINE] = error_combine != 2'b00;
  assign error_set[ERR_TABLE_CONFLICT] = error_table_conflict != 2'b00;

  ers_stop_regs #(
    .COMBINE_DEPTH(COMBINE_DEPTH)
  ) stop_regs (
    .clock             (clock),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stop_id           (stop_id),
    .stop_id_copy      (stop_id_copy),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_select     (head_config_act[WEST] && !head_block[WEST]),
    .config_execute    (config_execute),
    .config_ack_data   (config_ack_data),
    .config_ack_error  (config_ack_error),
    .error_set         (error_set),
    .hold_cycle        (hold_cycle),
    .inflight_set      (inflight_set),
    .inflight_set_tid  (inflight_set_tid),
    .snoop_waiting     (snoop_waiting),
    .inflight_clear    (own_combine_done),
    .inflight_clear_tid(head_tid),
    .cluster_present   (cluster_present),
    .snoop_enable      (snoop_enable),
    .direction_mode    (direction_mode),
    .owned_ids         (owned_ids),
    .starve_limit      (starve_limit),
    .inflight          (inflight),
    .id_available      (id_available)
  );

endmodule
