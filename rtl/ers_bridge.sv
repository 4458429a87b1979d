module ers_bridge
  import ers_pkg::*;
(
  input  logic              clock,
  input  logic              rst_n,
  input  logic              scan_en,

  // clockwise: from stop 3 (east-bound) to stop 4 (west-bound)
  input  logic [FLIT_W-1:0] cw_in_flit,
  input  logic              cw_in_valid,
  input  logic              cw_in_token,
  output logic              cw_in_credit,
  output logic [FLIT_W-1:0] cw_out_flit,
  output logic              cw_out_valid,
  output logic              cw_out_token,
  input  logic              cw_out_credit,

  // counterclockwise: from stop 4 (east-bound) to stop 3 (west-bound)
  input  logic [FLIT_W-1:0] ccw_in_flit,
  input  logic              ccw_in_valid,
  input  logic              ccw_in_token,
  output logic              ccw_in_credit,
  output logic [FLIT_W-1:0] ccw_out_flit,
  output logic              ccw_out_valid,
  output logic              ccw_out_token,
  input  logic              ccw_out_credit,

  // mesh link
  input  logic [FLIT_W-1:0] mesh_in_flit,
  input  logic              mesh_in_valid,
  output logic              mesh_in_credit,
  output logic [FLIT_W-1:0] mesh_out_flit,
  output logic              mesh_out_valid,
  input  logic              mesh_out_credit,
  output logic              mesh_link_up,
  input  logic              mesh_peer_up,

  // configuration injector
  input  logic              cfg_send_valid,
  input  logic [FLIT_W-1:0] cfg_send_flit,
  input  logic              cfg_send_clockwise,
  output logic              cfg_send_taken,
  output logic              cw_ack_valid,
  output logic [FLIT_W-1:0] cw_ack_flit,
  output logic              ccw_ack_valid,
  output logic [FLIT_W-1:0] ccw_ack_flit,
  input  logic              ack_unmatched,

  // status register
  output logic [2:0]        status,
  input  logic [2:0]        status_clear
);

  logic link_up;
  logic link_up_q;
  logic link_rst_n;

  logic              inbound_valid;
  logic [FLIT_W-1:0] inbound_flit;
  logic              inbound_clockwise;
  logic              inbound_take;
  logic              inbound_drop;

  logic              cw_inject_push;
  logic [FLIT_W-1:0] cw_inject_flit;
  logic              cw_inject_full;
  logic              ccw_inject_push;
  logic [FLIT_W-1:0] ccw_inject_flit;
  logic              ccw_inject_full;

  logic              cw_eject_pop;
  logic [FLIT_W-1:0] cw_eject_flit;
  logic              cw_eject_empty;
  logic              ccw_eject_pop;
  logic [FLIT_W-1:0] ccw_eject_flit;
  logic              ccw_eject_empty;

  logic mesh_out_drop;
  logic cw_drop_link_down;
  logic cw_drop_other;
  logic ccw_drop_link_down;
  logic ccw_drop_other;

  // clockwise merge
  ers_bridge_merge u_cw_merge (
    .clock          (clock),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .link_up_q      (link_up_q),
    .link_rst_n     (link_rst_n),
    .in_flit        (cw_in_flit),
    .in_valid       (cw_in_valid),
    .in_token       (cw_in_token),
    .in_credit      (cw_in_credit),
    .out_flit       (cw_out_flit),
    .out_valid      (cw_out_valid),
    .out_token      (cw_out_token),
    .out_credit     (cw_out_credit),
    .inject_push    (cw_inject_push),
    .inject_flit    (cw_inject_flit),
    .inject_full    (cw_inject_full),
    .eject_pop      (cw_eject_pop),
    .eject_flit     (cw_eject_flit),
    .eject_empty    (cw_eject_empty),
    .ack_valid      (cw_ack_valid),
    .ack_flit       (cw_ack_flit),
    .drop_link_down (cw_drop_link_down),
    .drop_other     (cw_drop_other)
  );

  // counterclockwise merge
  ers_bridge_merge u_ccw_merge (
    .clock          (clock),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .link_up_q      (link_up_q),
    .link_rst_n     (link_rst_n),
    .in_flit        (ccw_in_flit),
    .in_valid       (ccw_in_valid),
    .in_token       (ccw_in_token),
    .in_credit      (ccw_in_credit),
    .out_flit       (ccw_out_flit),
    .out_valid      (ccw_out_valid),
    .out_token      (ccw_out_token),
    .out_credit     (ccw_out_credit),
    .inject_push    (ccw_inject_push),
    .inject_flit    (ccw_inject_flit),
    .inject_full    (ccw_inject_full),
    .eject_pop      (ccw_eject_pop),
    .eject_flit     (ccw_eject_flit),
    .eject_empty    (ccw_eject_empty),
    .ack_valid      (ccw_ack_valid),
    .ack_flit       (ccw_ack_flit),
    .drop_link_down (ccw_drop_link_down),
    .drop_other     (ccw_drop_other)
  );

  // mesh port
  ers_mesh_port u_mesh_port (
    .clock             (clock),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mesh_in_flit      (mesh_in_flit),
    .mesh_in_valid     (mesh_in_valid),
    .mesh_in_credit    (mesh_in_credit),
    .mesh_out_flit     (mesh_out_flit),
    .mesh_out_valid    (mesh_out_valid),
    .mesh_out_credit   (mesh_out_credit),
    .mesh_link_up      (mesh_link_up),
    .mesh_peer_up      (mesh_peer_up),
    .link_up           (link_up),
    .link_up_q         (link_up_q),
    .link_rst_n        (link_rst_n),
    .inbound_valid     (inbound_valid),
    .inbound_flit      (inbound_flit),
    .inbound_clockwise (inbound_clockwise),
    .inbound_take      (inbound_take),
    .inbound_drop      (inbound_drop),
    .cw_flit           (cw_eject_flit),
    .cw_empty          (cw_eject_empty),
    .cw_pop            (cw_eject_pop),
    .ccw_flit          (ccw_eject_flit),
    .ccw_empty         (ccw_eject_empty),
    .ccw_pop           (ccw_eject_pop),
    .out_drop          (mesh_out_drop)
  );

  // injection queue writes, configuration requests first
  logic cfg_to_cw;
  logic cfg_to_ccw;
  logic mesh_to_cw;
  logic mesh_to_ccw;

  assign cfg_to_cw = cfg_send_valid && cfg_send_clockwise && !cw_inject_full;
  assign cfg_to_ccw = cfg_send_valid && !cfg_send_clockwise && !ccw_inject_full;
  assign mesh_to_cw = inbound_valid && inbound_clockwise && !cw_inject_full && !cfg_to_cw;
  assign mesh_to_ccw = inbound_valid && !inbound_clockwise && !ccw_inject_full && !cfg_to_ccw;

  assign cfg_send_taken = cfg_to_cw || cfg_to_ccw;
  assign inbound_take = mesh_to_cw || mesh_to_ccw;

  assign cw_inject_push = cfg_to_cw || mesh_to_cw;
  assign cw_inject_flit = cfg_to_cw ? cfg_send_flit : inbound_flit;
  assign ccw_inject_push = cfg_to_ccw || mesh_to_ccw;
  assign ccw_inject_flit = cfg_to_ccw ? cfg_send_flit : inbound_flit;

  // status: [0] mesh flit dropped while the link was down, [1] mesh flit failed the
  // entry check, [2] other flit for node 8, invalid flit or unmatched CFG_ACK
  logic [2:0] status_set;

  assign status_set[0] = cw_drop_link_down || ccw_drop_link_down || mesh_out_drop;
  assign status_set[1] = inbound_drop;
  assign status_set[2] = cw_drop_other || ccw_drop_other || ack_unmatched;

  // a new error in the cycle of a clear is kept
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

endmodule
