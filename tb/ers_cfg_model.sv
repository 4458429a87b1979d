module ers_cfg_model (
  input  logic        clock,
  input  logic        active,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [3:0]  req_node,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        ring_up
);

  import ers_tb_pkg::*;

  bit outstanding = 0;
  int current = 0;
  longint accepted_at = 0;
  int ready_wait = 0;
  bit rsp_waiting = 0;
  logic [32:0] rsp_held = '0;
  cfg_req_t request;
  cfg_rsp_t response;
  logic [63:0] noise;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_node = '0;
    req_addr = '0;
    req_wdata = '0;
    rsp_ready = 1'b0;
  end

  always @(posedge clock) begin
    if (active) begin

      // response
      if (rsp_waiting && ring_up && (!rsp_valid || {rsp_error, rsp_rdata} != rsp_held))
        fail("cfg: response withdrawn or changed before it was taken");
      if (rsp_valid && !outstanding)
        fail($sformatf("cfg: response %08x error %0b with no request outstanding", rsp_rdata, rsp_error));
      if (rsp_valid && rsp_ready && outstanding) begin
        response.id = current;
        response.lost = 1'b0;
        response.rdata = rsp_rdata;
        response.error = rsp_error;
        response.latency = cycle - accepted_at;
        cfg_done[current] = response;
        outstanding = 0;
      end
      rsp_waiting <= rsp_valid && !rsp_ready;
      rsp_held <= {rsp_error, rsp_rdata};
      rsp_ready <= !(cfg_rsp_stall && chance(500));

      // request
      if (outstanding && req_ready)
        fail("cfg: cfg_req_ready high while a request is outstanding");
      if (!outstanding && ring_up && !req_ready) begin
        ready_wait++;
        if (ready_wait > 2) fail("cfg: cfg_req_ready low with the ring up and no request outstanding");
      end else begin
        ready_wait = 0;
      end
      if (req_valid && req_ready) begin
        outstanding = 1;
        accepted_at = cycle;
        current = request.id;
        if (cfg_back_to_back && cfg_q.size() > 0) begin
          request = cfg_q.pop_front();
          req_write <= request.write;
          req_node <= request.node;
          req_addr <= request.addr;
          req_wdata <= request.wdata;
        end else begin
          req_valid <= 1'b0;
          noise = rand64();
          req_write <= noise[0];
          req_node <= noise[4:1];
          req_addr <= noise[12:5];
          req_wdata <= noise[63:32];
        end
      end else if (!req_valid && !outstanding && cfg_q.size() > 0) begin
        request = cfg_q.pop_front();
        req_valid <= 1'b1;
        req_write <= request.write;
        req_node <= request.node;
        req_addr <= request.addr;
        req_wdata <= request.wdata;
      end

      // a ring reset loses the outstanding request
      if (!ring_up && outstanding) begin
        response = '0;
        response.id = current;
        response.lost = 1'b1;
        cfg_done[current] = response;
        outstanding = 0;
      end

    end
  end

endmodule
