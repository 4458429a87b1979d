module ers_mesh_port
  import ers_pkg::*;
(
  input  logic              clock,
  input  logic              rst_n,
  input  logic              scan_en,

  // mesh link
  input  logic [FLIT_W-1:0] mesh_in_flit,
  input  logic              mesh_in_valid,
  output logic              mesh_in_credit,
  output logic [FLIT_W-1:0] mesh_out_flit,
  output logic              mesh_out_valid,
  input  logic              mesh_out_credit,
  output logic              mesh_link_up,
  input  logic              mesh_peer_up,

  // link state
  output logic              link_up,
  output logic              link_up_q,
  output logic              link_rst_n,

  // flits from the mesh toward the injection queues
  output logic              inbound_valid,
  output logic [FLIT_W-1:0] inbound_flit,
  output logic              inbound_clockwise,
  input  logic              inbound_take,
  output logic              inbound_drop,

  // ejection queue heads
  input  logic [FLIT_W-1:0] cw_flit,
  input  logic              cw_empty,
  output logic              cw_pop,
  input  logic [FLIT_W-1:0] ccw_flit,
  input  logic              ccw_empty,
  output logic              ccw_pop,
  output logic              out_drop
);

  // link state
  // mesh_link_up is gated by the reset input, so that the partner sends nothing in the cycle
  // at whose end the bridge takes its reset values
  logic bridge_up_q;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bridge_up_q <= 1'b0;
    end else begin
      bridge_up_q <= 1'b1;
    end
  end

  assign mesh_link_up = bridge_up_q && rst_n;
  assign link_up = mesh_link_up && mesh_peer_up;
  assign link_rst_n = link_up;

  // the ring side reads a registered copy, which keeps the mesh_peer_up input
  // delay off the merge paths
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  // mesh input buffer
  logic              head_valid;
  logic [FLIT_W-1:0] head_flit;

  logic buffer_credit;

  ers_link_buffer #(.DEPTH(6)) u_buffer (
    .clock      (clock),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .in_flit    (mesh_in_flit),
    .in_valid   (mesh_in_valid && link_up),
    .credit_out (buffer_credit),
    .head_valid (head_valid),
    .head_flit  (head_flit),
    .pop        (inbound_take || inbound_drop),
    .full       ()
  );

  // entry check
  logic [2:0] head_type;
  logic [3:0] head_dest;
  logic       head_accepted;

  assign head_type = head_flit[TYPE_HI:TYPE_LO];
  assign head_dest = head_flit[DEST_HI:DEST_LO];
  assign head_accepted = ((head_type == TYPE_REQ) || (head_type == TYPE_RSP)) && (head_dest < BRIDGE_NODE);

  assign inbound_valid = head_valid && head_accepted;
  assign inbound_drop = head_valid && !head_accepted;
  assign inbound_clockwise = route_clockwise(BRIDGE_NODE, head_dest);

  always_comb begin
    inbound_flit = head_flit;
    inbound_flit[SRC_HI:SRC_LO] = BRIDGE_NODE;
    inbound_flit[TID_HI:TID_LO] = 5'd0;
  end

  // mesh output, round robin between the ejection queues
  logic has_one;
  logic prefer_ccw_q;
  logic pick_cw;
  logic pick_ccw;
  logic send;
  logic sent_q;
  logic out_clock;

  ers_credit_counter #(.MAX(15)) u_credit (
    .clock     (clock),
    .rst_n     (link_rst_n),
    .credit_in (mesh_out_credit),
    .spend     (send),
    .has_one   (has_one),
    .has_two   ()
  );

  assign pick_cw = !cw_empty && (ccw_empty || !prefer_ccw_q);
  assign pick_ccw = !ccw_empty && (cw_empty || prefer_ccw_q);
  assign send = link_up && has_one && (pick_cw || pick_ccw);
  assign cw_pop = send && pick_cw;
  assign ccw_pop = send && pick_ccw;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      prefer_ccw_q <= 1'b0;
    end else if (send) begin
      prefer_ccw_q <= pick_cw;
    end
  end

  ers_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (send),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    mesh_out_flit <= pick_cw ? cw_flit : ccw_flit;
  end

  always_ff @(posedge clock) begin
    if (!link_rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= send;
    end
  end

  // The outputs are gated by the bridge's own reset alone: mesh_peer_up arrives too late in its
  // cycle to reach an output pin within the mesh port budgets. A flit on the pins in the first
  // cycle of mesh_peer_up low meets a partner in reset, so it counts as dropped.
  assign mesh_out_valid = sent_q && mesh_link_up;
  assign mesh_in_credit = buffer_credit && mesh_link_up;
  assign out_drop = sent_q && mesh_link_up && !mesh_peer_up;

endmodule
