// Synchronous FIFO bridge chip and host

`timescale 1ns / 1ps

module fifo_host_model #(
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

  import top_tb_pkg::*;

  logic [7:0] chip_data;
  bit         clock_running;
  int         bytes_read;
  int         bytes_written;

  initial begin
    usb_clkout    = 1'b0;
    usb_rxf_n     = 1'b1;
    usb_txe_n     = 1'b0;
    chip_data     = 8'h00;
    clock_running = 1'b1;
    bytes_read    = 0;
    bytes_written = 0;
  end

  always begin
    #(HALF_PERIOD);
    if (clock_running) usb_clkout = ~usb_clkout;
  end

  // Drive the bus without a delay on the tristate, which Verilator does not support; the data
  // register itself changes one nanosecond after the clock edge
  assign usb_d = usb_oe_n ? 8'bz : chip_data;

  always @(posedge usb_clkout) begin
    if (!usb_oe_n && !usb_wr_n) begin
      $display("%t fifo_host_model: ERROR WR# low while OE# low", $realtime);
      host_errors++;
    end
    if (!usb_rd_n && usb_oe_n) begin
      $display("%t fifo_host_model: ERROR RD# low without OE#", $realtime);
      host_errors++;
    end
    if (!usb_rd_n && !usb_rxf_n && host_to_device.size() != 0) begin
      void'(host_to_device.pop_front());
      bytes_read++;
    end
    if (!usb_wr_n && !usb_txe_n) begin
      parse_byte(usb_d);
      bytes_written++;
    end
    usb_rxf_n <= #1 host_to_device.size() == 0;
    chip_data <= #1 host_to_device.size() != 0 ? host_to_device[0] : 8'h00;
  end

  // ---------------------------------------------------------------- messages from the engine

  int          parse_state;
  int          parse_count;
  logic [7:0]  parse_type;
  logic [71:0] parse_fields;
  int          frame_left;

  initial parse_state = 0;

  // Forget a message cut by a bridge reset, when the test asks for it
  int flushes_done;

  initial flushes_done = 0;

  always @(posedge usb_clkout)
    if (host_flushes != flushes_done) begin
      flushes_done = host_flushes;
      parse_state  = 0;
      host_response_tag.delete();
      host_response_status.delete();
      host_response_address.delete();
      host_response_data.delete();
    end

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
            $display("%t fifo_host_model: ERROR message type %h", $realtime, value);
            host_errors++;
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
              host_response_tag.push_back(parse_fields[63:56]);
              host_response_status.push_back(parse_fields[55:48]);
              host_response_address.push_back(parse_fields[47:32]);
              host_response_data.push_back(parse_fields[31:0]);
            end
            8'h83: host_event_values.push_back(parse_fields[31:0]);
            default: begin
              host_exception_port.push_back(parse_fields[31:24]);
              host_exception_reason.push_back(parse_fields[23:16]);
              frame_left = int'(parse_fields[15:0]);
              host_exception_length.push_back(frame_left);
              if (frame_left != 0) parse_state = 2;
            end
          endcase
        end
      end
      default: begin
        host_exception_bytes.push_back(value);
        frame_left--;
        if (frame_left == 0) parse_state = 0;
      end
    endcase
  endtask

endmodule
