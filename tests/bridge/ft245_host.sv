// FIFO bridge chip and host model

`timescale 1ns / 1ps

// The model keeps its byte and message queues in the top-level scoreboard package, where the
// top-level tests read them. The bridge testbench builds it with FIFO_HOST_OWN_QUEUES defined,
// which gives the model queues of its own and leaves that package out.
`ifdef FIFO_HOST_OWN_QUEUES
  `define HOST_QUEUE(name) name
`else
  `define HOST_QUEUE(name) top_tb_pkg::host_``name
`endif

module ft245_host #(
  parameter real HALF_PERIOD = 8.333
) (
  output logic       usb_clkout,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  logic [7:0] chip_data;
  int         bytes_read;
  int         bytes_written;
  int         refused;
  int         flushes;

`ifdef FIFO_HOST_OWN_QUEUES
  // host to device bytes, and the parsed messages from the device
  logic [7:0]  to_device [$];
  int          errors;
  logic [7:0]  response_tag [$];
  logic [7:0]  response_status [$];
  logic [15:0] response_address [$];
  logic [31:0] response_data [$];
  logic [31:0] event_values [$];
  logic [7:0]  exception_port [$];
  logic [7:0]  exception_reason [$];
  int          exception_length [$];
  logic [7:0]  exception_bytes [$];
`endif

  // clock that can stop
  bit clock_running = 1'b1;

  initial usb_clkout = 1'b0;
  always begin
    #(HALF_PERIOD);
    if (clock_running) usb_clkout = ~usb_clkout;
  end

  // The chip drives the bus 2 ns after OE# falls. The delay sits on flops rather than on the
  // tristate assignment, which Verilator does not accept.
  logic       chip_driving;
  logic [7:0] chip_bus;

  always @(usb_oe_n, chip_data) begin
    chip_driving <= #2 !usb_oe_n;
    chip_bus     <= #2 chip_data;
  end

  assign usb_d = chip_driving ? chip_bus : 8'bz;

  // TXE# throttling: when enabled, the chip's buffer fills at random for 2 to 6 cycles
  bit  throttle;
  int  busy_cycles;

  initial begin
    usb_rxf_n   = 1'b1;
    usb_txe_n   = 1'b0;
    chip_data     = 8'h00;
    chip_driving  = 1'b0;
    chip_bus      = 8'h00;
    throttle      = 1'b0;
    busy_cycles   = 0;
    bytes_read    = 0;
    bytes_written = 0;
    refused       = 0;
    flushes       = 0;
`ifdef FIFO_HOST_OWN_QUEUES
    errors        = 0;
`endif
  end

  always @(posedge usb_clkout) begin
    // check the bus turn-around
    if (!usb_oe_n && !usb_wr_n) begin
      $display("%t ft245_host: ERROR WR# low while OE# low", $time);
      `HOST_QUEUE(errors)++;
    end
    if (!usb_oe_n && (^usb_d === 1'bx)) begin
      $display("%t ft245_host: ERROR bus contention or undriven bus while OE# low", $time);
      `HOST_QUEUE(errors)++;
    end
    if (!usb_rd_n && usb_oe_n) begin
      $display("%t ft245_host: ERROR RD# low without OE#", $time);
      `HOST_QUEUE(errors)++;
    end

    // transfers use the pin values before the edge
    if (!usb_rd_n && !usb_rxf_n) begin
      void'(`HOST_QUEUE(to_device).pop_front());
      bytes_read++;
    end
    if (!usb_wr_n && !usb_txe_n) begin
      parse_byte(usb_d);
      bytes_written++;
    end else if (!usb_wr_n) begin
      refused++;
    end
    if (!usb_siwu_n) flushes++;

    // chip outputs after the edge
    if (throttle && busy_cycles == 0 && ($urandom % 23) == 0) busy_cycles = 2 + $urandom % 5;
    usb_txe_n <= #1 busy_cycles != 0;
    if (busy_cycles != 0) busy_cycles--;
    usb_rxf_n <= #1 `HOST_QUEUE(to_device).size() == 0;
    chip_data <= #1 `HOST_QUEUE(to_device).size() != 0 ? `HOST_QUEUE(to_device)[0] : 8'h00;
  end

  // ---------------------------------------------------------------- receive parser

  int          parse_state;
  int          parse_count;
  logic [7:0]  parse_type;
  logic [71:0] parse_fields;
  int          frame_left;

  initial parse_state = 0;

  task automatic parse_byte(input logic [7:0] value);
    case (parse_state)
      0: begin
        parse_type   = value;
        parse_fields = '0;
        case (value)
          8'h81: begin parse_count = 8; parse_state = 1; end
          8'h82: begin parse_count = 4; parse_state = 1; end
          8'h83: begin parse_count = 4; parse_state = 1; end
          default: begin
            $display("%t ft245_host: ERROR unknown message type %h", $time, value);
            `HOST_QUEUE(errors)++;
          end
        endcase
      end
      1: begin
        parse_fields = {parse_fields[63:0], value};
        parse_count--;
        if (parse_count == 0) begin
          parse_state = 0;
          case (parse_type)
            8'h81: begin
              `HOST_QUEUE(response_tag).push_back(parse_fields[63:56]);
              `HOST_QUEUE(response_status).push_back(parse_fields[55:48]);
              `HOST_QUEUE(response_address).push_back(parse_fields[47:32]);
              `HOST_QUEUE(response_data).push_back(parse_fields[31:0]);
            end
            8'h83: `HOST_QUEUE(event_values).push_back(parse_fields[31:0]);
            default: begin
              `HOST_QUEUE(exception_port).push_back(parse_fields[31:24]);
              `HOST_QUEUE(exception_reason).push_back(parse_fields[23:16]);
              frame_left = parse_fields[15:0];
              `HOST_QUEUE(exception_length).push_back(frame_left);
              if (frame_left != 0) parse_state = 2;
            end
          endcase
        end
      end
      default: begin
        `HOST_QUEUE(exception_bytes).push_back(value);
        frame_left--;
        if (frame_left == 0) parse_state = 0;
      end
    endcase
  endtask

`ifndef FIFO_HOST_OWN_QUEUES
  // Drop the message that a bridge reset cut, with the header and bytes of a cut exception
  // frame, because the first byte after the reset begins a new message. The chip cannot see the
  // reset, so the host takes it from the bridge, as a host that asked for the reset knows it.
  // The bridge testbench does the same from its own tests.
  always @(posedge tb_top.dut.host.usb_rst) begin
    if (parse_state == 2) begin
      repeat (`HOST_QUEUE(exception_length)[$] - frame_left)
        void'(`HOST_QUEUE(exception_bytes).pop_back());
      void'(`HOST_QUEUE(exception_port).pop_back());
      void'(`HOST_QUEUE(exception_reason).pop_back());
      void'(`HOST_QUEUE(exception_length).pop_back());
    end
    parse_state = 0;
  end

  // Forget a response cut by a bridge reset, when a top-level test asks for it. The parser
  // already returned to a message boundary at the reset, and a later flush can fall inside a
  // message.
  int flushes_done;

  initial flushes_done = 0;

  always @(posedge usb_clkout)
    if (top_tb_pkg::host_flushes != flushes_done) begin
      flushes_done = top_tb_pkg::host_flushes;
      top_tb_pkg::host_response_tag.delete();
      top_tb_pkg::host_response_status.delete();
      top_tb_pkg::host_response_address.delete();
      top_tb_pkg::host_response_data.delete();
    end
`endif

  // drop what was received so far, after the device was reset mid-message
  task automatic flush_receiver();
    parse_state = 0;
    `HOST_QUEUE(response_tag).delete();
    `HOST_QUEUE(response_status).delete();
    `HOST_QUEUE(response_address).delete();
    `HOST_QUEUE(response_data).delete();
    `HOST_QUEUE(event_values).delete();
    `HOST_QUEUE(exception_port).delete();
    `HOST_QUEUE(exception_reason).delete();
    `HOST_QUEUE(exception_length).delete();
    `HOST_QUEUE(exception_bytes).delete();
  endtask

  // ---------------------------------------------------------------- host tasks

  logic [7:0] next_tag = 8'h10;

  task automatic send_byte(input logic [7:0] value);
    `HOST_QUEUE(to_device).push_back(value);
  endtask

  task automatic wait_response(input logic [7:0] tag, output logic [31:0] data,
                               output logic [7:0] status, input int timeout_ns);
    int waited;
    waited = 0;
    while (`HOST_QUEUE(response_tag).size() == 0 && waited < timeout_ns) begin
      #10;
      waited += 10;
    end
    if (`HOST_QUEUE(response_tag).size() == 0) begin
      $display("%t ft245_host: ERROR no response for tag %h", $time, tag);
      `HOST_QUEUE(errors)++;
      data   = 'x;
      status = 8'hFF;
    end else begin
      if (`HOST_QUEUE(response_tag)[0] !== tag) begin
        $display("%t ft245_host: ERROR response tag %h, expected %h", $time,
                 `HOST_QUEUE(response_tag)[0], tag);
        `HOST_QUEUE(errors)++;
      end
      data   = `HOST_QUEUE(response_data).pop_front();
      status = `HOST_QUEUE(response_status).pop_front();
      void'(`HOST_QUEUE(response_tag).pop_front());
      void'(`HOST_QUEUE(response_address).pop_front());
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                output logic [7:0] status);
    logic [31:0] echo;
    logic [7:0]  tag;
    tag = next_tag++;
    send_byte(8'h02);
    send_byte(tag);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    for (int i = 3; i >= 0; i--) send_byte(data[8 * i +: 8]);
    wait_response(tag, echo, status, 20000);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data,
                               output logic [7:0] status);
    logic [7:0] tag;
    tag = next_tag++;
    send_byte(8'h01);
    send_byte(tag);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    wait_response(tag, data, status, 20000);
  endtask

  task automatic send_inject(input logic [7:0] port, input int length, input int seed);
    send_byte(8'h03);
    send_byte(port);
    send_byte(8'(length >> 8));
    send_byte(8'(length));
    for (int i = 0; i < length; i++) send_byte(8'(seed + i * 7));
  endtask

  task automatic send_padding(input int count);
    for (int i = 0; i < count; i++) send_byte(8'h00);
  endtask

  task automatic wait_exception(input int timeout_ns, output bit found);
    int waited;
    waited = 0;
    while (`HOST_QUEUE(exception_length).size() == 0 && waited < timeout_ns) begin
      #10;
      waited += 10;
    end
    // wait for its bytes as well
    while (`HOST_QUEUE(exception_length).size() != 0 &&
           `HOST_QUEUE(exception_bytes).size() < `HOST_QUEUE(exception_length)[0] &&
           waited < timeout_ns) begin
      #10;
      waited += 10;
    end
    found = `HOST_QUEUE(exception_length).size() != 0 &&
            `HOST_QUEUE(exception_bytes).size() >= `HOST_QUEUE(exception_length)[0];
  endtask

  task automatic wait_event(input int timeout_ns, output bit found, output logic [31:0] value);
    int waited;
    waited = 0;
    while (`HOST_QUEUE(event_values).size() == 0 && waited < timeout_ns) begin
      #10;
      waited += 10;
    end
    found = `HOST_QUEUE(event_values).size() != 0;
    value = found ? `HOST_QUEUE(event_values).pop_front() : '0;
  endtask

  task automatic stop_clock();
    clock_running = 1'b0;
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
  endtask

  task automatic wait_idle(input int timeout_ns);
    int waited;
    waited = 0;
    while (`HOST_QUEUE(to_device).size() != 0 && waited < timeout_ns) begin
      #10;
      waited += 10;
    end
  endtask

endmodule

`undef HOST_QUEUE
