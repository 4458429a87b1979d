module ers_cfg_injector
  import ers_pkg::*;
(
  input  logic              clock,
  input  logic              rst_n,
  input  logic              scan_en,

  // configuration port
  input  logic              cfg_req_valid,
  output logic              cfg_req_ready,
  input  logic              cfg_req_write,
  input  logic [3:0]        cfg_req_node,
  input  logic [7:0]        cfg_req_addr,
  input  logic [31:0]       cfg_req_wdata,
  output logic              cfg_rsp_valid,
  input  logic              cfg_rsp_ready,
  output logic [31:0]       cfg_rsp_rdata,
  output logic              cfg_rsp_error,
  output logic              cfg_ring_up,

  // request flit toward the bridge's injection queues
  output logic              send_valid,
  output logic [FLIT_W-1:0] send_flit,
  output logic              send_clockwise,
  input  logic              send_taken,

  // CFG_ACK flits for node 8, one per ring direction
  input  logic              cw_ack_valid,
  input  logic [FLIT_W-1:0] cw_ack_flit,
  input  logic              ccw_ack_valid,
  input  logic [FLIT_W-1:0] ccw_ack_flit,
  output logic              ack_unmatched,

  // bridge status register
  input  logic [2:0]        status,
  output logic [2:0]        status_clear
);

  localparam logic [7:0] BRIDGE_STATUS_ADDR = 8'h10;

  logic accept;
  logic request_to_stop;
  logic request_local;

  assign accept = cfg_req_valid && cfg_req_ready;
  assign request_to_stop = (cfg_req_node < BRIDGE_NODE);
  assign request_local = (cfg_req_node == BRIDGE_NODE) && (cfg_req_addr == BRIDGE_STATUS_ADDR);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cfg_ring_up <= 1'b0;
    end else begin
      cfg_ring_up <= 1'b1;
    end
  end

  // request register
  logic        request_clock;
  logic        write_q;
  logic [3:0]  node_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [15:0] tag_q;

  ers_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (accept && request_to_stop),
    .scan_en     (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_q <= cfg_req_write;
    node_q <= cfg_req_node;
    addr_q <= cfg_req_addr;
    wdata_q <= cfg_req_write ? cfg_req_wdata : 32'd0;
  end

  // a new tag for every request sent on the ring
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      tag_q <= 16'd0;
    end else if (accept && request_to_stop) begin
      tag_q <= tag_q + 16'd1;
    end
  end

  // request flit
  always_comb begin
    send_flit = '0;
    send_flit[TYPE_HI:TYPE_LO] = write_q ? TYPE_CFG_WR : TYPE_CFG_RD;
    send_flit[DEST_HI:DEST_LO] = node_q;
    send_flit[SRC_HI:SRC_LO] = BRIDGE_NODE;
    send_flit[TAG_HI:TAG_LO] = tag_q;
    send_flit[CFG_ADDR_HI:CFG_ADDR_LO] = addr_q;
    send_flit[CFG_WDATA_HI:CFG_WDATA_LO] = wdata_q;
  end

  assign send_clockwise = route_clockwise(BRIDGE_NODE, node_q);

  // acknowledge match
  logic waiting_q;
  logic cw_match;
  logic ccw_match;
  logic ack_match;

  assign cw_match = waiting_q && cw_ack_valid
                        && (cw_ack_flit[SRC_HI:SRC_LO] == node_q)
                        && (cw_ack_flit[TAG_HI:TAG_LO] == tag_q);
  assign ccw_match = waiting_q && ccw_ack_valid
                      && (ccw_ack_flit[SRC_HI:SRC_LO] == node_q)
                      && (ccw_ack_flit[TAG_HI:TAG_LO] == tag_q);
  assign ack_match = cw_match || ccw_match;

  // a second match in the same cycle can only be a duplicate, so it is dropped as well
  assign ack_unmatched = (cw_ack_valid && !cw_match)
                      || (ccw_ack_valid && (!ccw_match || cw_match));

  // request state
  logic response_taken;

  assign response_taken = cfg_rsp_valid && cfg_rsp_ready;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else if (accept && request_to_stop) begin
      send_valid <= 1'b1;
    end else if (send_taken) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else if (send_valid && send_taken) begin
      waiting_q <= 1'b1;
    end else if (ack_match) begin
      waiting_q <= 1'b0;
    end
  end

  // ready closes in the first cycle of a reset, before the registers behind it take their reset values
  logic ready_q;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= 1'b0;
    end else if (response_taken || !(send_valid || waiting_q || cfg_rsp_valid)) begin
      ready_q <= 1'b1;
    end
  end

  assign cfg_req_ready = ready_q && rst_n;

  // response register
  logic        response_load;
  logic        response_clock;
  logic [31:0] response_rdata;
  logic        response_error;

  assign response_load = ack_match || (accept && !request_to_stop);

  logic [31:0] cw_ack_rdata;
  logic [31:0] ccw_ack_rdata;
  logic        cw_ack_error;
  logic        ccw_ack_error;

  assign cw_ack_rdata = cw_ack_flit[CFG_RDATA_HI:CFG_RDATA_LO];
  assign ccw_ack_rdata = ccw_ack_flit[CFG_RDATA_HI:CFG_RDATA_LO];
  assign cw_ack_error = cw_ack_flit[CFG_ACK_ERROR];
  assign ccw_ack_error = ccw_ack_flit[CFG_ACK_ERROR];

  always_comb begin
    if (ack_match) begin
      response_rdata = cw_match ? cw_ack_rdata : ccw_ack_rdata;
      response_error = cw_match ? cw_ack_error : ccw_ack_error;
    end else if (request_local) begin
      response_rdata = cfg_req_write ? cfg_req_wdata : {29'd0, status};
      response_error = 1'b0;
    end else begin
      response_rdata = 32'd0;
      response_error = 1'b1;
    end
  end

  ers_clock_gate u_response_gate (
    .clock       (clock),
    .enable      (response_load),
    .scan_en     (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    cfg_rsp_rdata <= response_rdata;
    cfg_rsp_error <= response_error;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else if (response_load) begin
      cfg_rsp_valid <= 1'b1;
    end else if (response_taken) begin
      cfg_rsp_valid <= 1'b0;
    end
  end

  // bridge status, write one to clear
  assign status_clear = (accept && request_local && cfg_req_write) ? cfg_req_wdata[2:0] : 3'd0;

endmodule
