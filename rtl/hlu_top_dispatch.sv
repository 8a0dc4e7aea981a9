// Dispatch decoder. Request packets are registered at the port, whose ready is a
// register too, and move on into a three-entry buffer; the packet at the head is
// decoded and retired in order, at most one a cycle. A wave waits at the head while its slice has no
// credit, and a register read or an error waits for space in the response
// queue, so every packet behind it waits as well. From a launch packet to the
// end of the test no wave may cross the port, so ready is then raised only for
// an offer that has stood for a cycle and is not a wave. Ready takes the
// reset one cycle before the rest, so that the port is closed by the time the
// buffer clears.
module hlu_top_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        ports_open,

  // dispatch request port
  input  logic        disp_req_valid,
  output logic        disp_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] disp_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // wave issue
  input  logic [7:0]  has_credit,
  input  logic        mbist_running,
  output logic        wave_send,
  output logic [2:0]  wave_slice,
  output logic [12:0] wave_payload,

  // register access
  output logic [7:0]  register_number,
  output logic        register_write,
  output logic        register_write_bit,
  input  logic        register_readable,
  input  logic        register_writable,
  input  logic [31:0] register_read_data,
  output logic        error_event,

  // response queue
  input  logic        response_space,
  output logic        response_push,
  output logic        response_is_error,
  output logic [3:0]  response_kind,
  output logic [31:0] response_data
);

  localparam logic [3:0] KIND_WAVE = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [7:0] LAUNCH_REGISTER = 8'h01;

  // kind, bits 59:52, tag and data bit 0; every other bit is ignored
  localparam int PACKET_WIDTH = 21;

  logic [1:0]              count;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              entry_valid;
  logic [PACKET_WIDTH-1:0] entry_packet [3];
  logic [2:0]              entry_launch;
  logic                    accept;
  logic                    port_offer;
  logic                    port_ready;
  logic                    port_valid;
  logic [PACKET_WIDTH-1:0] port_packet;
  logic                    port_launch;
  logic                    port_clk;
  logic                    offered_wave;
  logic                    offered_launch;
  logic                    launch_waiting;
  logic                    blocked;
  logic                    room;
  logic                    ready_next;

  logic [PACKET_WIDTH-1:0] head;
  logic                    head_valid;
  logic [3:0]              head_kind;
  logic [7:0]              head_field;
  logic [7:0]              head_tag;
  logic                    is_wave;
  logic                    is_write;
  logic                    is_read;
  logic                    is_error;
  logic                    needs_response;
  logic                    wave_clear;
  logic                    retire;

  assign accept = disp_req_valid & disp_req_ready;

  // port register
  // The link's inputs arrive late and must also be held long enough at the fast
  // corner, so apart from the ready decision they reach only registers, with no
  // gate in front. The packet is loaded whenever ready is high, and the offer and
  // ready registered beside it tell whether it was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_offer <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_offer <= disp_req_valid;
      port_ready <= disp_req_ready;
    end
  end

  assign port_valid = port_offer & port_ready;

  hlu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (disp_req_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_packet <= {disp_req_data[63:44], disp_req_data[0]};
  end

  assign port_launch = port_packet[20:9] == {KIND_WRITE, LAUNCH_REGISTER} & port_packet[0];

  // request buffer
  for (genvar index = 0; index < 3; index++) begin : gen_entry
    logic                    entry_clk;
    logic [PACKET_WIDTH-1:0] packet;

    hlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & write_pointer[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      packet <= port_packet;
    end

    assign entry_packet[index] = packet;
    assign entry_launch[index] = packet[20:9] == {KIND_WRITE, LAUNCH_REGISTER} & packet[0];
  end

  // Entries hold packets from the read pointer on, count of them.
  always_comb begin
    case (count)
      2'd0: entry_valid = 3'b000;
      2'd1: entry_valid = read_pointer;
      2'd2: entry_valid = read_pointer | {read_pointer[1:0], read_pointer[2]};
      default: entry_valid = 3'b111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
    end else begin
      count <= count + 2'(port_valid) - 2'(retire);
      if (port_valid) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (retire) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
    end
  end

  // no packet is taken at an edge where the buffer clears
  always_ff @(posedge clk) begin
    packet_outside_reset: assert (!accept || rst_n);
  end

  // port ready
  // disp_req_valid and disp_req_data arrive late, so the decision takes
  // them in the last gates only. Ready stays high while the buffer and the
  // port register hold at most two packets after this cycle's accept and
  // retire, so that a packet taken in the next cycle still finds an entry;
  // at one packet a cycle two are held, and ready never drops.
  assign offered_wave = disp_req_data[63:60] == KIND_WAVE;
  assign offered_launch = disp_req_data[63:52] == {KIND_WRITE, LAUNCH_REGISTER} & disp_req_data[0];
  assign launch_waiting = |(entry_valid & entry_launch) | (port_valid & port_launch);
  assign blocked = mbist_running | launch_waiting;
  assign room = {1'b0, count} + 3'(port_valid) + 3'(accept) - 3'(retire) <= 3'd2;

  // A launch write taken now, one still in the buffer, or a test running
  // holds back waves; the sender is expected to keep an offer that is not taken.
  always_comb begin
    if (disp_req_ready) begin
      ready_next = room & ~blocked & ~(disp_req_valid & offered_launch);
    end else begin
      ready_next = room & (~blocked | (disp_req_valid & ~offered_wave));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      disp_req_ready <= 1'b0;
    end else begin
      disp_req_ready <= ports_open & ready_next;
    end
  end

  // head decode
  always_comb begin
    head = '0;
    for (int index = 0; index < 3; index++) begin
      head = head | ({PACKET_WIDTH{read_pointer[index]}} & entry_packet[index]);
    end
  end

  assign head_valid = count != 2'd0;
  assign head_kind = head[20:17];
  assign head_field = head[16:9];
  assign head_tag = head[8:1];

  assign is_wave = head_kind == KIND_WAVE;
  assign is_write = head_kind == KIND_WRITE & register_writable;
  assign is_read = head_kind == KIND_READ & register_readable;
  assign is_error = ~(is_wave | is_write | is_read);
  assign needs_response = is_read | is_error;

  // retire in order
  assign wave_slice = head_field[7:5];
  assign wave_clear = ~mbist_running & has_credit[wave_slice];
  assign retire = head_valid & (is_wave ? wave_clear : (~needs_response | response_space));

  // wave: core 59:57, wave_x 56:55, wave_y 54:52, tag 51:44
  assign wave_send = retire & is_wave;
  assign wave_payload = {head_field[4:0], head_tag};

  // register write or read
  assign register_number = head_field;
  assign register_write = retire & is_write;
  assign register_write_bit = head[0];
  assign error_event = retire & is_error;

  // register data or error response
  assign response_push = retire & needs_response;
  assign response_is_error = is_error;
  assign response_kind = head_kind;
  assign response_data = register_read_data;

endmodule
