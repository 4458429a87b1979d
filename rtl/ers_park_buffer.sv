module ers_park_buffer
  import ers_pkg::*;
#(
  parameter int TABLE_DEPTH = 28
) (
  input  logic                         clock,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [159:0]                 push_flit,
  output logic                         full,
  input  logic [TABLE_DEPTH-1:0][1:0]  entry_state,
  input  logic [TABLE_DEPTH-1:0]       reply_hit,
  output logic                         candidate_valid,
  output logic [159:0]                 candidate_flit,
  output logic [4:0]                   candidate_tid,
  output logic [TABLE_DEPTH-1:0]       candidate_select,
  output logic                         candidate_slot,
  output logic [1:0][4:0]              slot_tid,
  output logic [1:0]                   slot_eligible,
  input  logic                         remove
);

  logic [1:0]                        slot_valid;
  logic [1:0]                        slot_ready;
  logic [1:0]                        valid_next;
  logic [1:0]                        ready_next;
  logic [1:0][159:0]                 slot_flit;
  logic [1:0][TABLE_DEPTH-1:0]       slot_select;
  logic                              older;
  logic                              older_next;
  logic                              select;
  logic                              select_next;
  logic                              push_accept;
  logic                              push_slot;
  logic [4:0]                        push_tid;
  logic [TABLE_DEPTH-1:0]            push_select;
  logic [TABLE_DEPTH-1:0]            not_snooped;
  logic                              push_reply;
  logic [1:0]                        slot_keep;

  assign full = slot_valid[0] && slot_valid[1];
  assign push_accept = push && !full;
  assign push_slot = slot_valid[0];

  // an entry is released once it leaves SNOOPED
  // The table's registered reply hits count as released in the cycle in which they are written.
  assign push_tid = push_flit[TID_HI:TID_LO];

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      push_select[i] = push_tid == 5'(i);
      not_snooped[i] = entry_state[i] != ENTRY_SNOOPED;
    end
  end

  assign push_reply = (push_select & (not_snooped | reply_hit)) != '0;

  assign slot_eligible = slot_valid & slot_ready;
  assign candidate_slot = select;
  assign candidate_valid = slot_eligible[select];
  assign candidate_flit = slot_flit[select];
  assign candidate_tid = candidate_flit[TID_HI:TID_LO];
  assign candidate_select = slot_select[select];

  // slots
  // the ready flag and the one-hot table select are registered to keep a decode out of the loop
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic                   slot_write;
    logic                   slot_clock;
    logic                   slot_reply;
    logic [159:0]           flit_q;
    logic [TABLE_DEPTH-1:0] select_q;

    assign slot_write = push_accept && (push_slot == 1'(k));
    assign slot_keep[k] = slot_valid[k] && !(remove && (select == 1'(k)));
    assign slot_reply = (slot_select[k] & (not_snooped | reply_hit)) != '0;
    assign valid_next[k] = slot_write || slot_keep[k];
    assign ready_next[k] = slot_write ? push_reply : (slot_keep[k] && (slot_ready[k] || slot_reply));

    ers_clock_gate slot_gate (
      .clock      (clock),
      .enable     (slot_write),
      .scan_en    (scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      flit_q <= push_flit;
      select_q <= push_select;
    end

    assign slot_flit[k] = flit_q;
    assign slot_select[k] = select_q;
    assign slot_tid[k] = flit_q[TID_HI:TID_LO];

    always_ff @(posedge clock) begin
      if (!rst_n) begin
        slot_valid[k] <= 1'b0;
        slot_ready[k] <= 1'b0;
      end else begin
        slot_valid[k] <= valid_next[k];
        slot_ready[k] <= ready_next[k];
      end
    end
  end

  // age order and candidate slot
  // the older slot goes first once both are replied. The choice is registered from the next state, since
  // it selects the 160-bit candidate and the table read of its entry.
  always_comb begin
    if (push_accept) begin
      older_next = slot_keep[!push_slot] ? !push_slot : push_slot;
    end else if (remove) begin
      older_next = !select;
    end else begin
      older_next = older;
    end
  end

  assign select_next = (valid_next[older_next] && ready_next[older_next]) ? older_next : !older_next;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      older <= 1'b0;
      select <= 1'b1;
    end else begin
      older <= older_next;
      select <= select_next;
    end
  end

endmodule
