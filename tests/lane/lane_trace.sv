// Lane output trace

module lane_trace;

  import cgnat_pkg::*;
  import lane_pkg::*;

  int trace;

  initial begin
    trace = $fopen("lane_trace.txt", "w");
    if (trace == 0)
      $fatal(1, "lane_trace: cannot open lane_trace.txt");
  end

  // write one line per lane output that is valid in this cycle
  `define LANE_TRACE(NAME, PATH) \
    always @(posedge lane_tb.clk) begin \
      if (!lane_tb.rst) begin \
        if (PATH.source_valid) \
          $fdisplay(trace, "%0t %s word %0d %h", $time, NAME, PATH.source_slot, PATH.source_word); \
        for (int k = 0; k < 9; k++) \
          if (PATH.sink_request[k]) \
            $fdisplay(trace, "%0t %s request %0d head %0d words %0d", $time, NAME, k, \
                      PATH.sink_head[k], PATH.sink_words[k]); \
        if (PATH.sink_accept != '0) \
          $fdisplay(trace, "%0t %s accept %b slot %b", $time, NAME, PATH.sink_accept, PATH.sink_accept_slot); \
        if (PATH.int_lookup_valid) \
          $fdisplay(trace, "%0t %s int_lookup %h", $time, NAME, PATH.int_lookup_req); \
        if (PATH.ext_lookup_valid) \
          $fdisplay(trace, "%0t %s ext_lookup %h", $time, NAME, PATH.ext_lookup_req); \
        if (PATH.insert_valid) \
          $fdisplay(trace, "%0t %s insert %h", $time, NAME, PATH.insert_req); \
        if (PATH.neighbour_valid) \
          $fdisplay(trace, "%0t %s neighbour %h", $time, NAME, PATH.neighbour_addr); \
        if (PATH.read_enable) \
          $fdisplay(trace, "%0t %s read %0d", $time, NAME, PATH.read_address); \
        if (PATH.events != '0) \
          $fdisplay(trace, "%0t %s events %b", $time, NAME, PATH.events); \
        if (PATH.header_take || PATH.status_take) \
          $fdisplay(trace, "%0t %s take %b %b", $time, NAME, PATH.header_take, PATH.status_take); \
        $fdisplay(trace, "%0t %s release %0d", $time, NAME, PATH.release_count); \
      end \
    end

  `LANE_TRACE("sub", lane_tb.sub_lane)
  `LANE_TRACE("prov", lane_tb.prov_lane)
  `LANE_TRACE("peer", lane_tb.peer_lane)

  `undef LANE_TRACE

endmodule
