module ers_mesh_model (
  input  logic         clock,
  input  logic         active,
  output logic [159:0] in_flit,
  output logic         in_valid,
  input  logic         in_credit,
  input  logic [159:0] out_flit,
  input  logic         out_valid,
  output logic         out_credit,
  input  logic         link_up,
  output logic         peer_up
);

  import ers_tb_pkg::*;

  localparam int BRIDGE_BUFFER = 6;

  int credits = 0;
  int occupancy = 0;
  int unreturned = 0;
  int peer_down_cycles = 0;
  bit link_ok;
  flit_t offer;
  flit_t eager_offer;
  logic [159:0] sent_flit;
  logic sent_valid;
  logic [159:0] eager_flit;
  logic eager_valid;

  initial begin
    sent_flit = '0;
    sent_valid = 1'b0;
    eager_flit = '0;
    eager_valid = 1'b0;
    out_credit = 1'b0;
    peer_up = 1'b0;
  end

  assign in_valid = sent_valid || eager_valid;
  assign in_flit = eager_valid ? eager_flit : sent_flit;

  always @(posedge clock) begin
    if (active) begin
      link_ok = link_up && peer_up;

      if (!link_ok) begin

        // link down, both ends held in reset; in the first cycle of mesh_peer_up low the bridge's
        // registered outputs may still show its previous decision, and such a flit is lost
        peer_down_cycles = peer_up ? 0 : peer_down_cycles + 1;
        if (!link_up || peer_down_cycles > 1) begin
          if (in_credit)
            fail($sformatf("mesh: bridge returned a credit with mesh_link_up %0b mesh_peer_up %0b", link_up, peer_up));
          if (out_valid)
            fail($sformatf("mesh: bridge sent %s with mesh_link_up %0b mesh_peer_up %0b", flit_text(out_flit), link_up, peer_up));
        end else if (out_valid) begin
          mark_may_lose(-1, BRIDGE, 0);
        end
        credits = 0;
        mesh_credit_level = 0;
        occupancy = 0;
        unreturned = mesh_tight ? 1 : mesh_depth;
        sent_valid <= 1'b0;
        out_credit <= mesh_peer_cmd && unreturned > 0;

      end else begin
        peer_down_cycles = 0;

        // credits for the bridge's mesh buffer
        if (in_credit) begin
          credits++;
          if (credits > BRIDGE_BUFFER)
            fail($sformatf("mesh: bridge returned %0d credits for its %0d-entry buffer", credits, BRIDGE_BUFFER));
        end

        // flits from the bridge
        if (out_valid) begin
          if (occupancy >= (mesh_tight ? 1 : mesh_depth))
            fail($sformatf("mesh: bridge sent %s without a credit (buffer %0d full)", flit_text(out_flit), occupancy));
          occupancy++;
          if (!is_unicast(f_type(out_flit)) || f_dest(out_flit) != BRIDGE)
            fail($sformatf("mesh: received %s, not a unicast for node 8", flit_text(out_flit)));
          else
            deliver_unicast(BRIDGE, out_flit, 4);
          if (trace) note($sformatf("mesh receives %s", flit_text(out_flit)));
        end

        // own credits, counted when taken in a cycle with the link up
        if (out_credit) unreturned--;
        if ((!mesh_drain_stall || mesh_drain_credits > 0) && occupancy > 0) begin
          occupancy--;
          unreturned++;
          if (mesh_drain_stall) mesh_drain_credits--;
        end
        out_credit <= mesh_peer_cmd && unreturned > 0;

        // flits to the bridge
        if (credits == 0) mesh_no_credit++;
        mesh_credit_level = credits;
        if (mesh_peer_cmd && credits > 0 && next_offer(BRIDGE, offer)) begin
          sent_valid <= 1'b1;
          sent_flit <= offer;
          credits--;
          on_mesh_send(offer);
          if (mesh_down_after_send > 0) begin
            mesh_down_from = cycle + 1 + mesh_down_after_send;
            mesh_down_until = mesh_down_from + 20;
            mesh_down_after_send = 0;
          end
        end else begin
          sent_valid <= 1'b0;
          sent_flit <= {rand64(), rand64(), rand64()};
        end

      end
      peer_up <= mesh_peer_cmd && !(cycle + 1 >= mesh_down_from && cycle + 1 < mesh_down_until);
    end
  end

  // An eager partner's counter takes the credit pin directly, so it sends in the cycle in which a
  // credit pulse arrives when its register sent nothing. The credit is counted at the next edge.
  initial forever begin
    @(negedge clock);
    if (active && mesh_eager && mesh_peer_cmd && link_up && peer_up && in_credit && !sent_valid
        && next_offer(BRIDGE, eager_offer)) begin
      eager_flit = eager_offer;
      eager_valid = 1'b1;
      credits--;
      on_mesh_send(eager_offer);
      @(posedge clock);
      eager_valid <= 1'b0;
    end
  end

endmodule
