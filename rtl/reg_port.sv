// Register port

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [15:0] request_wdata,
  input  logic        request_pop,
  output logic        request_stop,
  output logic        response_ready,
  input  logic        response_push,
  input  logic [15:0] response_data,
  output logic        response_stop
);

  logic [24:0] held_request;
  logic        busy;
  logic        send;
  logic        capture;
  logic        request_push;
  logic        request_wr_ready;
  logic        request_wr_stop;
  logic [24:0] request_rd_data;
  logic        response_pop;
  logic        response_rd_valid;
  logic        response_rd_stop;
  logic [15:0] response_rd_data;

  // Take a new request
  assign capture = reg_req && !reg_ack && !busy && !request_wr_stop && !response_rd_stop;

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      held_request <= {reg_write, reg_addr, reg_wdata};
    end
  end

  // Track the request until its response
  // A core reset clears both FIFOs, so a request still without a response is
  // sent again once the request FIFO resumes. A response already popped wins.
  assign request_push = send && request_wr_ready;
  assign response_pop = busy && response_rd_valid;

  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      busy <= 1'b0;
      send <= 1'b0;
    end else if (response_pop) begin
      busy <= 1'b0;
      send <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
      send <= 1'b1;
    end else if (request_push) begin
      send <= 1'b0;
    end else if (busy && request_wr_stop) begin
      send <= 1'b1;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (response_pop) begin
      reg_ack <= 1'b1;
      reg_rdata <= response_rd_data;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Send requests to the core
  async_fifo #(
    .WIDTH           (25),
    .DEPTH           (2)
  ) u_request_fifo (
    .wr_clk          (reg_clk),
    .wr_rst_sync_n   (reg_rst_sync_n),
    .push            (request_push),
    .wr_data         (held_request),
    .wr_ready        (request_wr_ready),
    .wr_stop         (request_wr_stop),
    .wr_peer_stopped (),
    .wr_clear        (),
    .rd_clk          (core_clk),
    .rd_rst_sync_n   (core_rst_sync_n),
    .pop             (request_pop),
    .rd_data         (request_rd_data),
    .rd_valid        (request_valid),
    .rd_stop         (request_stop),
    .rd_peer_stopped (),
    .rd_clear        ()
  );

  assign request_write = request_rd_data[24];
  assign request_addr = request_rd_data[23:16];
  assign request_wdata = request_rd_data[15:0];

  // Return responses to the host
  async_fifo #(
    .WIDTH           (16),
    .DEPTH           (2)
  ) u_response_fifo (
    .wr_clk          (core_clk),
    .wr_rst_sync_n   (core_rst_sync_n),
    .push            (response_push),
    .wr_data         (response_data),
    .wr_ready        (response_ready),
    .wr_stop         (response_stop),
    .wr_peer_stopped (),
    .wr_clear        (),
    .rd_clk          (reg_clk),
    .rd_rst_sync_n   (reg_rst_sync_n),
    .pop             (response_pop),
    .rd_data         (response_rd_data),
    .rd_valid        (response_rd_valid),
    .rd_stop         (response_rd_stop),
    .rd_peer_stopped (),
    .rd_clear        ()
  );

endmodule
