// Port statistics testbench

`timescale 1ns / 1ps

module port_stats_tb;

  localparam int COUNTERS = lane_pkg::LANE_EVENTS;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [COUNTERS-1:0] event_pulse = '0;
  logic [4:0]          read_index = '0;
  logic [31:0]         read_data;
  logic                write_enable = 1'b0;
  logic [4:0]          write_index = '0;
  logic [31:0]         write_data = '0;
  logic                clear = 1'b0;

  always #6.667 clk = ~clk;

  port_stats #(.COUNTERS(COUNTERS)) stats (
    .core_clk (clk), .core_rst (rst), .event_pulse (event_pulse),
    .read_index (read_index), .read_data (read_data),
    .write_enable (write_enable), .write_index (write_index), .write_data (write_data),
    .clear (clear)
  );

  int passed_tests = 0;
  int failed_tests = 0;

  task automatic check(input string name, input int counter, input logic [31:0] expected);
    @(negedge clk);
    read_index = 5'(counter);
    @(negedge clk);
    @(negedge clk);
    if (read_data === expected) begin
      passed_tests++;
      $display("test %s: pass", name);
    end else begin
      failed_tests++;
      $display("test %s: FAIL (read %h, expected %h)", name, read_data, expected);
    end
  endtask

  task automatic pulse(input int counter, input int times);
    for (int n = 0; n < times; n++) begin
      @(negedge clk);
      event_pulse[counter] = 1'b1;
      @(negedge clk);
      event_pulse[counter] = 1'b0;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // count events
    pulse(3, 5);
    check("count", 3, 32'd5);

    // a write racing an increment lands first, then the increment applies
    @(negedge clk);
    write_enable = 1'b1; write_index = 5'd3; write_data = 32'h1000_0000; event_pulse[3] = 1'b1;
    @(negedge clk);
    write_enable = 1'b0; event_pulse[3] = 1'b0;
    check("write_racing_increment", 3, 32'h1000_0001);

    // a write to another counter leaves this one counting
    @(negedge clk);
    write_enable = 1'b1; write_index = 5'd4; write_data = 32'd77; event_pulse[3] = 1'b1;
    @(negedge clk);
    write_enable = 1'b0; event_pulse[3] = 1'b0;
    check("write_other_counter", 3, 32'h1000_0002);
    check("written_value", 4, 32'd77);

    // counters wrap at 32 bits
    @(negedge clk);
    write_enable = 1'b1; write_index = 5'd5; write_data = 32'hFFFF_FFFF;
    @(negedge clk);
    write_enable = 1'b0;
    pulse(5, 2);
    check("wrap", 5, 32'd1);

    // a clear racing an increment leaves one count
    @(negedge clk);
    clear = 1'b1; event_pulse[3] = 1'b1;
    @(negedge clk);
    clear = 1'b0; event_pulse[3] = 1'b0;
    check("clear_racing_increment", 3, 32'd1);
    check("clear", 4, 32'd0);

    // an index past the last counter reads zero
    check("unused_index", 31, 32'd0);

    $display("%0d passed, %0d failed", passed_tests, failed_tests);
    $finish;
  end

endmodule
