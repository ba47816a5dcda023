module ring_stop (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic [27:0] ring_in,
  output logic [27:0] ring_out,
  output logic        enable,
  output logic [7:0]  scale,
  output logic        configured
);

  localparam logic [4:0] CONTROL_ADDRESS = 5'd0;
  localparam logic [4:0] STATUS_ADDRESS = 5'd1;
  localparam logic [8:0] CONTROL_DEFAULT = {8'd16, 1'b1};

  // word path
  logic        access;
  logic        access_write;
  logic [4:0]  access_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] access_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] read_data;
  logic        write_accepted;

  ring_stop_core stop_core (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data),
    .write_accepted(write_accepted)
  );

  // control transfer, ring side
  logic       control_request;
  logic       control_waiting;
  logic       control_ack_seen;
  logic       configured_seen;
  logic       control_idle;
  logic       control_send;
  logic       control_write;
  logic [8:0] control;
  logic       control_ack;

  cdc_sync control_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .async_in(control_ack),
    .sync_out(control_ack_seen)
  );

  cdc_sync configured_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .async_in(configured),
    .sync_out(configured_seen)
  );

  assign control_idle = ~control_request & ~control_ack_seen & ~control_waiting;
  assign control_send = ~control_request & ~control_ack_seen & (control_waiting | ~configured_seen);
  assign write_accepted = (access_address == CONTROL_ADDRESS) & control_idle & configured_seen;
  assign control_write = access & access_write & write_accepted;

  // a ring reset leaves the default control waiting, so the core side gets it again
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_request <= 1'b0;
      control_waiting <= 1'b1;
    end else begin
      control_request <= control_request ? ~control_ack_seen : control_send;
      control_waiting <= control_write | (control_waiting & ~control_send);
    end
  end

  gated_register #(
    .WIDTH(9),
    .RESET_VALUE(CONTROL_DEFAULT)
  ) control_register (
    .clk(ring_clk),
    .rst(ring_rst),
    .enable(control_write),
    .test_enable(scan_en),
    .d({access_data[15:8], access_data[0]}),
    .q(control)
  );

  // the word in transfer is copied as the request rises and has no reset,
  // because a ring reset clears the register at the edge where the request
  // falls, while the core side may still capture for two of its cycles
  logic [8:0] control_held;

  gated_register #(
    .WIDTH(9),
    .HAS_RESET(1'b0)
  ) control_hold (
    .clk(ring_clk),
    .rst(1'b0),
    .enable(control_send),
    .test_enable(scan_en),
    .d(control),
    .q(control_held)
  );

  // control transfer, core side
  logic control_request_seen;
  logic control_capture;

  cdc_sync control_request_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(control_request),
    .sync_out(control_request_seen)
  );

  assign control_capture = control_request_seen & ~control_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_ack <= 1'b0;
      configured <= 1'b0;
    end else begin
      control_ack <= control_request_seen;
      configured <= configured | control_capture;
    end
  end

  gated_register #(
    .WIDTH(9),
    .RESET_VALUE(CONTROL_DEFAULT)
  ) control_copy (
    .clk(clk),
    .rst(rst),
    .enable(control_capture),
    .test_enable(scan_en),
    .d(control_held),
    .q({scale, enable})
  );

  // status transfer, core side
  logic       status_request;
  logic       status_ack;
  logic       status_ack_seen;
  logic [9:0] status_held;

  cdc_sync status_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(status_ack),
    .sync_out(status_ack_seen)
  );

  // the request has no core reset, so that a core reset cannot reload the
  // held word under the ring side's capture, and the cleared control is
  // still reported during the reset
  always_ff @(posedge clk) begin
    status_request <= ~status_ack_seen;
  end

  gated_register #(
    .WIDTH(10),
    .HAS_RESET(1'b0)
  ) status_hold (
    .clk(clk),
    .rst(1'b0),
    .enable(~status_request & ~status_ack_seen),
    .test_enable(scan_en),
    .d({scale, enable, configured}),
    .q(status_held)
  );

  // status transfer, ring side
  logic       status_request_seen;
  logic       status_capture;
  logic [9:0] status;

  cdc_sync status_request_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .async_in(status_request),
    .sync_out(status_request_seen)
  );

  assign status_capture = status_request_seen & ~status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_seen;
    end
  end

  gated_register #(
    .WIDTH(10)
  ) status_register (
    .clk(ring_clk),
    .rst(ring_rst),
    .enable(status_capture),
    .test_enable(scan_en),
    .d(status_held),
    .q(status)
  );

  // read-back
  logic [15:0] control_word;
  logic [15:0] status_word;

  assign control_word = {control[8:1], 7'd0, control[0]};
  assign status_word = {status[9:2], 6'd0, status[1:0]};

  always_comb begin
    case (access_address)
      CONTROL_ADDRESS: read_data = control_word;
      STATUS_ADDRESS: read_data = status_word;
      default: read_data = 16'd0;
    endcase
  end

endmodule
