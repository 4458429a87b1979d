module ers_stop_regs
  import ers_pkg::*;
#(
  parameter int COMBINE_DEPTH = 28
) (
  input  logic                     clock,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               stop_id,
  input  logic [2:0]               stop_id_copy,

  // configuration requests from the two heads
  input  logic [1:0]               config_write,
  input  logic [1:0][7:0]          config_address,
  input  logic [1:0][31:0]         config_write_data,
  input  logic                     config_select,
  input  logic [1:0]               config_execute,
  output logic [1:0][31:0]         config_ack_data,
  output logic [1:0]               config_ack_error,

  // events
  input  logic [ERR_COUNT-1:0]     error_set,
  input  logic [1:0]               hold_cycle,
  input  logic                     inflight_set,
  input  logic [4:0]               inflight_set_tid,
  input  logic                     snoop_waiting,
  input  logic [1:0]               inflight_clear,
  input  logic [1:0][4:0]          inflight_clear_tid,

  // register fields
  output logic                     cluster_present,
  output logic                     snoop_enable,
  output logic [1:0]               direction_mode,
  output logic [COMBINE_DEPTH-1:0] owned_ids,
  output logic [7:0]               starve_limit,
  output logic [COMBINE_DEPTH-1:0] inflight,
  output logic                     id_available
);

  logic [4:0]           range_first;
  logic [4:0]           range_count;
  logic [ERR_COUNT-1:0] error_status;
  logic [ERR_COUNT-1:0] error_pending;
  logic [15:0]          hold_cycles;
  logic [31:0]          scratch;

  // reset ranges, spare IDs to the lowest stops
  // the reset values come from the strap pins, since the strap copy may still hold scan data in the
  // first reset cycle after shift
  localparam int PER_STOP = COMBINE_DEPTH / 8;
  localparam int SPARE = COMBINE_DEPTH % 8;

  int         stop_number;
  logic [4:0] reset_first;
  logic [4:0] reset_count;

  assign stop_number = int'(stop_id);
  assign reset_first = 5'(stop_number * PER_STOP + ((stop_number < SPARE) ? stop_number : SPARE));
  assign reset_count = 5'(PER_STOP + ((stop_number < SPARE) ? 1 : 0));

  // owned IDs are kept as a mask beside the range, for the stamping logic
  function automatic logic [COMBINE_DEPTH-1:0] range_mask(input logic [4:0] first, input logic [4:0] count);
    logic [COMBINE_DEPTH-1:0] mask;
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      mask[i] = (6'(i) >= {1'b0, first}) && (6'(i) < ({1'b0, first} + {1'b0, count}));
    end
    return mask;
  endfunction

  // register file view
  logic [31:0] id_value;
  logic [31:0] control_value;
  logic [31:0] range_value;
  logic [31:0] starve_value;
  logic [31:0] error_value;
  logic [31:0] inflight_value;
  logic [31:0] hold_value;

  assign id_value = {19'd0, 5'(COMBINE_DEPTH), 5'd0, stop_id_copy};
  assign control_value = {28'd0, direction_mode, snoop_enable, cluster_present};
  assign range_value = {19'd0, range_count, 3'd0, range_first};
  assign starve_value = {24'd0, starve_limit};
  assign error_value = 32'(error_status | error_pending);
  assign inflight_value = 32'(inflight);
  assign hold_value = {16'd0, hold_cycles};

  // request decode, one per head
  logic [1:0] write_control;
  logic [1:0] write_range;
  logic [1:0] write_starve;
  logic [1:0] write_error;
  logic [1:0] write_hold;
  logic [1:0] write_scratch;

  for (genvar d = 0; d < 2; d++) begin : g_request
    logic [5:0]           range_end;
    logic                 range_reject;
    logic                 mapped;
    logic                 read_only;
    logic [31:0]          read_data;
    logic [31:0]          written_data;
    logic [31:0]          wdata;
    logic [7:0]           address;
    logic [ERR_COUNT-1:0] error_written;

    assign range_end = {1'b0, config_write_data[d][4:0]} + {1'b0, config_write_data[d][12:8]};
    // An ID stamped in this cycle is in flight. A SNOOP taken while injection was enabled and still
    // waiting in the cluster port's edge register holds no ID, so a write that would take the last
    // owned ID from under it is rejected too; a write that gives the stop IDs is not.
    assign range_reject = (32'(range_end) > COMBINE_DEPTH) || snoop_enable || (inflight != '0) || inflight_set
                       || (snoop_waiting && (range_count != '0) && (config_write_data[d][12:8] == '0));

    assign address = config_address[d];
    assign wdata = config_write_data[d];
    assign error_written = (error_status & ~wdata[ERR_COUNT-1:0]) | error_pending;

    always_comb begin
      mapped = 1'b1;
      read_only = 1'b0;
      read_data = '0;
      case (address)
        REG_ID: begin
          read_data = id_value;
          read_only = 1'b1;
        end
        REG_CONTROL: begin
          read_data = control_value;
        end
        REG_ID_RANGE: begin
          read_data = range_value;
        end
        REG_STARVE_LIMIT: begin
          read_data = starve_value;
        end
        REG_ERROR: begin
          read_data = error_value;
        end
        REG_INFLIGHT: begin
          read_data = inflight_value;
          read_only = 1'b1;
        end
        REG_HOLD_CYCLES: begin
          read_data = hold_value;
        end
        REG_SCRATCH: begin
          read_data = scratch;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end

    // a write acknowledges with the register's contents after it
    logic [31:0] control_written;
    logic [31:0] range_written;
    logic [31:0] starve_written;

    assign control_written = {28'd0, wdata[CTRL_DIRECTION_HI:CTRL_DIRECTION_LO], wdata[CTRL_SNOOP_ENABLE],
                              wdata[CTRL_CLUSTER_PRESENT]};
    assign range_written = range_reject ? range_value : {19'd0, wdata[12:8], 3'd0, wdata[4:0]};
    assign starve_written = {24'd0, (wdata[7:0] == 8'd0) ? 8'd1 : wdata[7:0]};

    always_comb begin
      case (address)
        REG_CONTROL: begin
          written_data = control_written;
        end
        REG_ID_RANGE: begin
          written_data = range_written;
        end
        REG_STARVE_LIMIT: begin
          written_data = starve_written;
        end
        REG_ERROR: begin
          written_data = 32'(error_written);
        end
        REG_HOLD_CYCLES: begin
          written_data = '0;
        end
        REG_SCRATCH: begin
          written_data = wdata;
        end
        default: begin
          written_data = read_data;
        end
      endcase
    end

    assign config_ack_data[d] = config_write[d] ? written_data : read_data;
    assign config_ack_error[d] = !mapped
                              || (config_write[d] && read_only)
                              || (config_write[d] && (address == REG_ID_RANGE) && range_reject);

    assign write_control[d] = config_execute[d] && config_write[d] && (address == REG_CONTROL);
    assign write_range[d] = config_execute[d] && config_write[d] && (address == REG_ID_RANGE) && !range_reject;
    assign write_starve[d] = config_execute[d] && config_write[d] && (address == REG_STARVE_LIMIT);
    assign write_error[d] = config_execute[d] && config_write[d] && (address == REG_ERROR);
    assign write_hold[d] = config_execute[d] && config_write[d] && (address == REG_HOLD_CYCLES);
    assign write_scratch[d] = config_execute[d] && config_write[d] && (address == REG_SCRATCH);
  end

  // at most one head holds an unblocked request, so its write data is picked before the grant
  logic [31:0] write_data;

  assign write_data = config_select ? config_write_data[1] : config_write_data[0];

  // control group
  logic control_clock;

  ers_clock_gate control_gate (
    .clock      (clock),
    .enable     ((write_control != 2'b00) || (write_range != 2'b00) || (write_starve != 2'b00) || !rst_n),
    .scan_en    (scan_en),
    .gated_clock(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      cluster_present <= 1'b1;
      snoop_enable <= 1'b1;
      direction_mode <= DIRECTION_ALTERNATE;
      range_first <= reset_first;
      range_count <= reset_count;
      owned_ids <= range_mask(reset_first, reset_count);
      starve_limit <= 8'd8;
    end else begin
      if (write_control != 2'b00) begin
        cluster_present <= write_data[CTRL_CLUSTER_PRESENT];
        snoop_enable <= write_data[CTRL_SNOOP_ENABLE];
        direction_mode <= write_data[CTRL_DIRECTION_HI:CTRL_DIRECTION_LO];
      end
      if (write_range != 2'b00) begin
        range_first <= write_data[4:0];
        range_count <= write_data[12:8];
        owned_ids <= range_mask(write_data[4:0], write_data[12:8]);
      end
      if (write_starve != 2'b00) begin
        starve_limit <= (write_data[7:0] == 8'd0) ? 8'd1 : write_data[7:0];
      end
    end
  end

  // scratch
  logic scratch_clock;

  ers_clock_gate scratch_gate (
    .clock      (clock),
    .enable     ((write_scratch != 2'b00) || !rst_n),
    .scan_en    (scan_en),
    .gated_clock(scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= write_data;
    end
  end

  // sticky errors
  // events are registered once before they set their bits, to keep the ack data and the gate enable
  // off the grant paths. Reads include the pending events, and a bit whose event falls in the cycle
  // of a clearing write, or in the cycle before, stays set.
  logic error_clock;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      error_pending <= '0;
    end else begin
      error_pending <= error_set;
    end
  end

  ers_clock_gate error_gate (
    .clock      (clock),
    .enable     ((error_pending != '0) || (write_error != 2'b00) || !rst_n),
    .scan_en    (scan_en),
    .gated_clock(error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (!rst_n) begin
      error_status <= '0;
    end else if (write_error != 2'b00) begin
      error_status <= (error_status & ~write_data[ERR_COUNT-1:0]) | error_pending;
    end else begin
      error_status <= error_status | error_pending;
    end
  end

  // hold-cycle count
  logic        hold_clock;
  logic [16:0] hold_sum;

  assign hold_sum = {1'b0, hold_cycles} + 17'(hold_cycle[0]) + 17'(hold_cycle[1]);

  ers_clock_gate hold_gate (
    .clock      (clock),
    .enable     ((hold_cycle != 2'b00) || (write_hold != 2'b00) || !rst_n),
    .scan_en    (scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!rst_n) begin
      hold_cycles <= '0;
    end else if (write_hold != 2'b00) begin
      hold_cycles <= '0;
    end else begin
      hold_cycles <= hold_sum[16] ? 16'hFFFF : hold_sum[15:0];
    end
  end

  // own IDs in flight
  logic inflight_clock;

  ers_clock_gate inflight_gate (
    .clock      (clock),
    .enable     (inflight_set || (inflight_clear != 2'b00) || !rst_n),
    .scan_en    (scan_en),
    .gated_clock(inflight_clock)
  );

  logic [COMBINE_DEPTH-1:0] inflight_next;

  always_comb begin
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      if (inflight_set && (inflight_set_tid == 5'(i))) begin
        inflight_next[i] = 1'b1;
      end else if ((inflight_clear[0] && (inflight_clear_tid[0] == 5'(i)))
                   || (inflight_clear[1] && (inflight_clear_tid[1] == 5'(i)))) begin
        inflight_next[i] = 1'b0;
      end else begin
        inflight_next[i] = inflight[i];
      end
    end
  end

  always_ff @(posedge inflight_clock) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight_next;
    end
  end

  // free owned ID
  // The flag is registered for the cluster port's ready, so it is held low in the cycle after a range
  // write, whose flag came from the old range. A SNOOP taken before injection was disabled can still
  // be waiting then.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      id_available <= reset_count != '0;
    end else begin
      id_available <= (write_range == 2'b00) && ((owned_ids & ~inflight_next) != '0);
    end
  end

endmodule
