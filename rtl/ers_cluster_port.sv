module ers_cluster_port
  import ers_pkg::*;
#(
  parameter int COMBINE_DEPTH = 28
) (
  input  logic                     clock,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               stop_id,

  // cluster channels
  input  logic                     cl_inj_valid,
  output logic                     cl_inj_ready,
  input  logic [159:0]             cl_inj_flit,
  output logic                     cl_ej_valid,
  input  logic                     cl_ej_ready,
  output logic [159:0]             cl_ej_flit,
  input  logic                     cl_rep_valid,
  output logic                     cl_rep_ready,
  input  logic                     cl_rep_shared,
  input  logic                     cl_rep_dirty,
  input  logic                     cl_rep_data_valid,
  input  logic                     cl_rep_retry,
  input  logic [63:0]              cl_rep_data,
  output logic                     cl_ring_up,

  // reply, accepted in this cycle, and its payload registered
  output logic                     reply_valid,
  output logic                     reply_shared,
  output logic                     reply_dirty,
  output logic                     reply_data_valid,
  output logic                     reply_retry,
  output logic [63:0]              reply_data,

  // register fields and events
  input  logic                     cluster_present,
  input  logic                     snoop_enable,
  input  logic [1:0]               direction_mode,
  input  logic [COMBINE_DEPTH-1:0] owned_ids,
  input  logic [COMBINE_DEPTH-1:0] inflight,
  input  logic                     id_available,
  output logic                     inflight_set,
  output logic [4:0]               inflight_set_tid,
  output logic                     snoop_waiting,
  output logic                     error_inject,
  output logic                     error_absent_drop,

  // injection queues, east-bound and west-bound
  output logic                     inject_push_east,
  output logic                     inject_push_west,
  output logic [159:0]             inject_flit,
  input  logic                     inject_full_east,
  input  logic                     inject_full_west,

  // ejection queues
  input  logic                     eject_empty_east,
  input  logic                     eject_empty_west,
  input  logic [159:0]             eject_head_east,
  input  logic [159:0]             eject_head_west,
  output logic                     eject_pop_east,
  output logic                     eject_pop_west
);

  logic [3:0] own_node;

  assign own_node = {1'b0, stop_id};

  // ring up
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cl_ring_up <= 1'b0;
    end else begin
      cl_ring_up <= 1'b1;
    end
  end

  // The cluster's channels close in the first cycle of a ring reset, before cl_ring_up falls.
  logic port_open;

  assign port_open = cl_ring_up && rst_n;
  assign cl_rep_ready = port_open;

  // reply payload register
  // The combine table judges a reply against its entry in the cycle in which it arrives and writes it one
  // cycle later, so the payload is registered here and the pins reach only flops.
  assign reply_valid = cl_rep_valid && cl_rep_ready;

  always_ff @(posedge clock) begin
    reply_shared <= cl_rep_shared;
    reply_dirty <= cl_rep_dirty;
    reply_data_valid <= cl_rep_data_valid;
    reply_retry <= cl_rep_retry;
    reply_data <= cl_rep_data;
  end

  // inject edge register
  logic         held_valid;
  logic [159:0] held_flit;
  logic         held_snoop_enable;
  logic         held_leave;
  logic         inject_accept;
  logic         held_clock;

  assign inject_accept = cl_inj_valid && cl_inj_ready;

  ers_clock_gate held_gate (
    .clock      (clock),
    .enable     (inject_accept),
    .scan_en    (scan_en),
    .gated_clock(held_clock)
  );

  // A SNOOP keeps the snoop-injection enable of the cycle in which it was taken, so that a later
  // CONTROL write cannot drop a request that the cluster saw accepted.
  always_ff @(posedge held_clock) begin
    held_flit <= cl_inj_flit;
    held_snoop_enable <= snoop_enable;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (inject_accept) begin
      held_valid <= 1'b1;
    end else if (held_leave) begin
      held_valid <= 1'b0;
    end
  end

  // destination tables
  // each node's entry check and queue are looked up in registered tables, kept from the strap copy
  // without reset, so that the edge register decode is a few gates deep
  logic [15:0] unicast_target;
  logic [15:0] unicast_east;

  always_ff @(posedge clock) begin
    for (int i = 0; i < 16; i++) begin
      unicast_target[i] <= (4'(i) <= BRIDGE_NODE) && (4'(i) != own_node);
      unicast_east[i] <= route_clockwise(own_node, 4'(i)) ^ stop_id[2];
    end
  end

  // entry checks and direction, decoded from the edge register
  logic [2:0] held_type;
  logic [3:0] held_dest;
  logic       held_unicast_type;
  logic       held_unicast;
  logic       held_snoop;
  logic       held_drop;
  logic       held_east;
  logic       alternate_clockwise;
  logic       alternate_toggle;
  logic       snoop_clockwise;
  logic       snoop_east;

  assign held_type = held_flit[TYPE_HI:TYPE_LO];
  assign held_dest = held_flit[DEST_HI:DEST_LO];
  assign held_unicast_type = (held_type == TYPE_REQ) || (held_type == TYPE_RSP);
  assign held_unicast = held_unicast_type && unicast_target[held_dest];
  assign held_snoop = held_type == TYPE_SNOOP;
  assign held_drop = !(held_unicast || (held_snoop && held_snoop_enable));

  // snoops alternate from clockwise unless CONTROL fixes the direction
  always_comb begin
    case (direction_mode)
      DIRECTION_CLOCKWISE: snoop_clockwise = 1'b1;
      DIRECTION_COUNTER: snoop_clockwise = 1'b0;
      default: snoop_clockwise = alternate_clockwise;
    endcase
  end

  assign snoop_east = snoop_clockwise ^ stop_id[2];
  assign held_east = held_snoop ? snoop_east : unicast_east[held_dest];
  assign alternate_toggle = inflight_set && (direction_mode != DIRECTION_CLOCKWISE)
                         && (direction_mode != DIRECTION_COUNTER);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      alternate_clockwise <= 1'b1;
    end else if (alternate_toggle) begin
      alternate_clockwise <= !alternate_clockwise;
    end
  end

  // lowest free owned ID
  logic [COMBINE_DEPTH-1:0] free_ids;
  logic [4:0]               free_id;

  assign free_ids = owned_ids & ~inflight;

  always_comb begin
    free_id = '0;
    for (int i = COMBINE_DEPTH - 1; i >= 0; i--) begin
      if (free_ids[i]) begin
        free_id = 5'(i);
      end
    end
  end

  // hand-off to the injection queue
  logic target_full;
  logic held_send;

  assign target_full = held_east ? inject_full_east : inject_full_west;
  assign held_send = held_valid && !held_drop && !target_full && (!held_snoop || id_available);

  // ready comes from registers alone, and is also high in the cycle in which the held flit moves on,
  // so that one cluster can inject a flit in every cycle. Whether a held unicast leaves is looked up by
  // its destination from a table of the two queues' state, to keep the ready output shallow.
  logic [15:0] unicast_leave;
  logic        snoop_leave;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      unicast_leave[i] = !unicast_target[i] || !(unicast_east[i] ? inject_full_east : inject_full_west);
    end
  end

  assign snoop_leave = !held_snoop_enable || (!(snoop_east ? inject_full_east : inject_full_west) && id_available);
  assign held_leave = held_valid && (held_unicast_type ? unicast_leave[held_dest] : (!held_snoop || snoop_leave));
  assign cl_inj_ready = port_open && (!held_valid || held_leave);

  assign inject_push_east = held_send && held_east;
  assign inject_push_west = held_send && !held_east;
  assign inflight_set = held_send && held_snoop;
  // a SNOOP in the edge register that will need an owned ID to move on
  assign snoop_waiting = held_valid && held_snoop && held_snoop_enable;
  assign inflight_set_tid = free_id;
  assign error_inject = held_valid && held_drop;

  // stamping
  always_comb begin
    inject_flit = held_flit;
    inject_flit[SRC_HI:SRC_LO] = own_node;
    if (held_snoop) begin
      inject_flit[DEST_HI:DEST_LO] = own_node;
      inject_flit[TID_HI:TID_LO] = free_id;
    end else begin
      inject_flit[TID_HI:TID_LO] = 5'd0;
    end
  end

  // both ejection queues are emptied when the cluster is marked absent
  function automatic logic is_unicast(input logic [2:0] flit_type);
    return (flit_type == TYPE_REQ) || (flit_type == TYPE_RSP);
  endfunction

  logic present_before;
  logic flush_start;
  logic flushing_east;
  logic flushing_west;
  logic discard_east;
  logic discard_west;
  logic offer_east;
  logic offer_west;

  assign flush_start = present_before && !cluster_present;
  assign discard_east = (flush_start || flushing_east) && !eject_empty_east;
  assign discard_west = (flush_start || flushing_west) && !eject_empty_west;
  assign offer_east = !eject_empty_east && !(flush_start || flushing_east);
  assign offer_west = !eject_empty_west && !(flush_start || flushing_west);
  assign error_absent_drop = (discard_east && is_unicast(eject_head_east[TYPE_HI:TYPE_LO]))
                          || (discard_west && is_unicast(eject_head_west[TYPE_HI:TYPE_LO]));

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      present_before <= 1'b1;
      flushing_east <= 1'b0;
      flushing_west <= 1'b0;
    end else begin
      present_before <= cluster_present;
      flushing_east <= (flush_start || flushing_east) && !eject_empty_east;
      flushing_west <= (flush_start || flushing_west) && !eject_empty_west;
    end
  end

  // eject register, round robin between the two queues
  logic         eject_load;
  logic         take_east;
  logic         east_turn;
  logic         eject_clock;

  assign eject_load = (!cl_ej_valid || cl_ej_ready) && (offer_east || offer_west);
  assign take_east = offer_east && (!offer_west || east_turn);
  assign eject_pop_east = (eject_load && take_east) || discard_east;
  assign eject_pop_west = (eject_load && !take_east) || discard_west;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cl_ej_valid <= 1'b0;
      east_turn <= 1'b1;
    end else begin
      if (eject_load) begin
        cl_ej_valid <= 1'b1;
        east_turn <= !take_east;
      end else if (cl_ej_ready) begin
        cl_ej_valid <= 1'b0;
      end
    end
  end

  ers_clock_gate eject_gate (
    .clock      (clock),
    .enable     (eject_load),
    .scan_en    (scan_en),
    .gated_clock(eject_clock)
  );

  always_ff @(posedge eject_clock) begin
    cl_ej_flit <= take_east ? eject_head_east : eject_head_west;
  end

endmodule
