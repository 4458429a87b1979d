module ers_cluster_model #(
  parameter int STOP = 0
) (
  input  logic         clock,
  input  logic         active,
  output logic         inj_valid,
  input  logic         inj_ready,
  output logic [159:0] inj_flit,
  input  logic         ej_valid,
  output logic         ej_ready,
  input  logic [159:0] ej_flit,
  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [4:0]   rep_tid,
  output logic         rep_shared,
  output logic         rep_dirty,
  output logic         rep_data_valid,
  output logic         rep_retry,
  output logic [63:0]  rep_data,
  input  logic         ring_up
);

  import ers_tb_pkg::*;

  logic ej_waiting = 1'b0;
  logic [159:0] ej_held = '0;
  flit_t offer;
  int pick;

  initial begin
    inj_valid = 1'b0;
    inj_flit = '0;
    ej_ready = 1'b0;
    rep_valid = 1'b0;
    rep_tid = '0;
    rep_shared = 1'b0;
    rep_dirty = 1'b0;
    rep_data_valid = 1'b0;
    rep_retry = 1'b0;
    rep_data = '0;
  end

  // an idle channel carries noise, so that a payload used without its valid shows
  task automatic idle_reply();
    logic [63:0] noise;
    noise = rand64();
    rep_tid <= noise[4:0];
    rep_shared <= noise[5];
    rep_dirty <= noise[6];
    rep_data_valid <= noise[7];
    rep_retry <= noise[8];
    rep_data <= rand64();
  endtask

  always @(posedge clock) begin
    if (active) begin

      // inject channel
      if (inj_valid && inj_ready) on_inject(STOP, inj_flit);
      if (!inj_valid || inj_ready) begin
        if (next_offer(STOP, offer)) begin
          inj_valid <= 1'b1;
          inj_flit <= offer;
        end else begin
          inj_valid <= 1'b0;
          inj_flit <= {rand64(), rand64(), rand64()};
        end
      end

      // eject channel
      if (ej_waiting && ring_up && (!ej_valid || ej_flit != ej_held))
        fail($sformatf("cluster %0d: ejected flit withdrawn or changed before it was taken", STOP));
      if (ej_valid && ej_ready) on_eject(STOP, ej_flit);
      ej_waiting <= ej_valid && !ej_ready;
      ej_held <= ej_flit;
      ej_ready <= !ej_stall[STOP] && !(ej_random_stall > 0 && chance(ej_random_stall));

      // reply channel
      if (rep_ready && !ring_up) fail($sformatf("cluster %0d: cl_rep_ready high while cl_ring_up is low", STOP));
      if (!ring_up) begin
        reply_list[STOP].delete();
        rep_valid <= 1'b0;
        idle_reply();
      end else if (!rep_valid || rep_ready) begin
        pick = -1;
        foreach (reply_list[STOP][i]) begin
          if (pick < 0 && reply_list[STOP][i].due <= cycle) pick = i;
        end
        if (pick >= 0) begin
          rep_valid <= 1'b1;
          rep_tid <= reply_list[STOP][pick].tid;
          rep_shared <= reply_list[STOP][pick].shared;
          rep_dirty <= reply_list[STOP][pick].dirty;
          rep_data_valid <= reply_list[STOP][pick].data_valid;
          rep_retry <= reply_list[STOP][pick].retry;
          rep_data <= reply_list[STOP][pick].data;
          reply_list[STOP].delete(pick);
        end else begin
          rep_valid <= 1'b0;
          idle_reply();
        end
      end

    end
  end

endmodule
