module ers_combine_table
  import ers_pkg::*;
#(
  parameter int DEPTH = 28,
  parameter int READ_PORTS = 4
) (
  input  logic                        clock,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // read ports, one-hot selected
  input  logic [READ_PORTS-1:0][DEPTH-1:0] read_select,
  output logic [READ_PORTS-1:0][1:0]  read_state,
  output logic [READ_PORTS-1:0]       read_shared,
  output logic [READ_PORTS-1:0]       read_dirty,
  output logic [READ_PORTS-1:0]       read_data_valid,
  output logic [READ_PORTS-1:0]       read_retry,
  output logic [READ_PORTS-1:0][63:0] read_data,
  output logic [DEPTH-1:0][1:0]       entry_state,

  // cluster replies, judged on arrival and written from the payload register a cycle later
  input  logic                        reply_valid,
  input  logic [4:0]                  reply_tid,
  output logic [DEPTH-1:0]            reply_hit,
  input  logic                        reply_shared,
  input  logic                        reply_dirty,
  input  logic                        reply_data_valid,
  input  logic                        reply_retry,
  input  logic [63:0]                 reply_data,
  output logic                        bad_reply,

  // updates from the two ring directions
  input  logic                        cluster_present,
  input  logic [1:0]                  snoop_write,
  input  logic [1:0]                  combine_write,
  input  logic [1:0][4:0]             head_tid,
  input  logic [1:0]                  reenter_write,
  input  logic [1:0][4:0]             reenter_tid
);

  logic [DEPTH-1:0]       entry_shared;
  logic [DEPTH-1:0]       entry_dirty;
  logic [DEPTH-1:0]       entry_data_valid;
  logic [DEPTH-1:0]       entry_retry;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       reply_accept;
  logic                   reply_taken;

  // reply decode
  // A reply is judged against its entry's state in the cycle in which it arrives, as the state table
  // gives, and the hits are registered, so that the pins reach only flops. A hit is written in the next
  // cycle unless a SNOOP has poisoned the entry in between. An entry whose hit is being written counts
  // as replied, so that a second reply in the next cycle is dropped as before.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      reply_hit <= '0;
      reply_taken <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        reply_hit[i] <= reply_valid && (reply_tid == 5'(i)) && (entry_state[i] == ENTRY_SNOOPED) && !reply_hit[i];
      end
      reply_taken <= reply_valid;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        snoop_hit;
    logic        release_hit;
    logic        absent_answer;
    logic        reply_kept;
    logic        state_write;
    logic        payload_write;
    logic [1:0]  snoop_state;
    logic [1:0]  state_next;
    logic        state_clock;
    logic        payload_clock;
    logic [1:0]  state_q;
    logic        shared_q;
    logic        dirty_q;
    logic        data_valid_q;
    logic        retry_q;
    logic [63:0] data_q;

    assign snoop_hit = (snoop_write[0] && (head_tid[0] == 5'(i))) || (snoop_write[1] && (head_tid[1] == 5'(i)));
    assign release_hit = (combine_write[0] && (head_tid[0] == 5'(i)))
                      || (combine_write[1] && (head_tid[1] == 5'(i)))
                      || (reenter_write[0] && (reenter_tid[0] == 5'(i)))
                      || (reenter_write[1] && (reenter_tid[1] == 5'(i)));
    assign reply_accept[i] = reply_hit[i] && (entry_state[i] != ENTRY_POISONED);

    assign snoop_state = (entry_state[i] != ENTRY_IDLE) ? ENTRY_POISONED
                       : (cluster_present ? ENTRY_SNOOPED : ENTRY_REPLIED);

    // an absent cluster answers its snooped entries with an empty reply
    assign absent_answer = !cluster_present && (entry_state[i] == ENTRY_SNOOPED);

    // a snoop in the same cycle as a reply wins, so the entry ends poisoned
    always_comb begin
      if (snoop_hit) begin
        state_next = snoop_state;
      end else if (release_hit) begin
        state_next = ENTRY_IDLE;
      end else begin
        state_next = ENTRY_REPLIED;
      end
    end

    assign state_write = snoop_hit || release_hit || reply_accept[i] || absent_answer;
    assign payload_write = reply_accept[i] || (!cluster_present && (snoop_hit || absent_answer));
    assign reply_kept = reply_accept[i] && !snoop_hit;

    ers_clock_gate state_gate (
      .clock      (clock),
      .enable     (state_write || !rst_n),
      .scan_en    (scan_en),
      .gated_clock(state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (!rst_n) begin
        state_q <= ENTRY_IDLE;
      end else begin
        state_q <= state_next;
      end
    end

    assign entry_state[i] = state_q;

    // an absent cluster's snoop leaves an empty reply, and its data word is never read
    ers_clock_gate payload_gate (
      .clock      (clock),
      .enable     (payload_write),
      .scan_en    (scan_en),
      .gated_clock(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      shared_q <= reply_shared && reply_kept;
      dirty_q <= reply_dirty && reply_kept;
      data_valid_q <= reply_data_valid && reply_kept;
      retry_q <= reply_retry && reply_kept;
      data_q <= reply_data;
    end

    assign entry_shared[i] = shared_q;
    assign entry_dirty[i] = dirty_q;
    assign entry_data_valid[i] = data_valid_q;
    assign entry_retry[i] = retry_q;
    assign entry_data[i] = data_q;
  end

  assign bad_reply = reply_taken && (reply_hit == '0);

  // read ports
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    logic [DEPTH-1:0] select;
    logic [1:0]  state_read;
    logic        shared_read;
    logic        dirty_read;
    logic        data_valid_read;
    logic        retry_read;
    logic [63:0] data_read;

    assign select = read_select[p];

    always_comb begin
      state_read = '0;
      shared_read = 1'b0;
      dirty_read = 1'b0;
      data_valid_read = 1'b0;
      retry_read = 1'b0;
      data_read = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (select[i]) begin
          state_read = state_read | entry_state[i];
          shared_read = shared_read | entry_shared[i];
          dirty_read = dirty_read | entry_dirty[i];
          data_valid_read = data_valid_read | entry_data_valid[i];
          retry_read = retry_read | entry_retry[i];
          data_read = data_read | entry_data[i];
        end
      end
    end

    assign read_state[p] = state_read;
    assign read_shared[p] = shared_read;
    assign read_dirty[p] = dirty_read;
    assign read_data_valid[p] = data_valid_read;
    assign read_retry[p] = retry_read;
    assign read_data[p] = data_read;
  end

endmodule
