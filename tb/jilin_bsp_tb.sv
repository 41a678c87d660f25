// Self-checking top-level testbench for jilin_bsp.
`timescale 1ns / 1ps

// The eight-lane derivative sets these from its design file
`ifndef BSP_LANES
`define BSP_LANES 6
`endif
`ifndef BSP_TOP
`define BSP_TOP jilin_bsp
`endif

module jilin_bsp_tb;

  // CONSTANTS
  localparam int LANES = `BSP_LANES;
  localparam int SLOTS = 8;                // lane fields at the ports
  localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);
  localparam logic [7:0] ABSENT_MASK = ~LANE_MASK;     // mask bits that name no lane
  localparam int MAX_BEATS = 4096;
  localparam int MAX_OPS = 32768;
  localparam int MAX_RESULTS = 32768;
  localparam int MAX_RESPONSES = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 20000;
  localparam int LITE_TIMEOUT = 2000;
  localparam int LATENCY_BOUND = 7;
  localparam int LATENCY_SPACING = 24;
  localparam int IDLE_CYCLES = 2500;
  localparam int RING_WORDS = 64;
  localparam int DMA_BURST = 16;
  localparam int DMA_SETTLE = 8;           // cycles for the input buffer to empty into the rings
  localparam int DMA_POLL = 128;
  localparam int RESULT_DUTY = 8;          // res_ready low one cycle in this many

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_PROFILE = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_BIN_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_CYCLE_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_RING_LEVEL = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4253_5001;

  localparam logic [3:0] OP_NONE = 4'h0;
  localparam logic [3:0] OP_CTX_RUN = 4'h1;
  localparam logic [3:0] OP_BYP_RUN = 4'h2;
  localparam logic [3:0] OP_TERM = 4'h3;
  localparam logic [3:0] OP_RAW = 4'h4;
  localparam logic [3:0] OP_WIN_LOAD = 4'h6;
  localparam logic [3:0] OP_WIN_STORE = 4'h7;
  localparam logic [3:0] OP_CTX_WRITE = 4'h8;
  localparam logic [3:0] OP_CTX_READ = 4'h9;
  localparam logic [3:0] OP_LANE_START = 4'hA;
  localparam logic [3:0] OP_SYNC = 4'hB;
  localparam logic [3:0] OP_UNUSED = 4'hC;

  localparam logic [31:0] EXPECTED_ID = (LANES == 8) ? 32'h4253_3801 : ID_VALUE;   // jilin_bsp8 has an ID of its own

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_GATE = 2;
  localparam int SINK_DUTY = 3;

  // BENCH VIEW OF THE PORTS
  logic         clk;
  logic         lite_phase;
  logic         rst_n;
  logic         lite_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         iss_valid;
  logic         iss_ready;
  logic [63:0]  iss_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [31:0]  rsp_data;
  logic         str_tvalid;
  logic         str_tready;
  logic [127:0] str_tdata;
  logic [2:0]   str_tdest;
  logic         str_tlast;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  // PINS
  logic         pin_lite_phase;
  logic         pin_rst_n;
  logic         pin_lite_rst_n;
  logic         pin_scan_en;
  logic [15:0]  pin_scan_in;
  logic [15:0]  pin_scan_out;
  logic         pin_iss_valid;
  logic         pin_iss_ready;
  logic [63:0]  pin_iss_data;
  logic         pin_rsp_valid;
  logic         pin_rsp_ready;
  logic [31:0]  pin_rsp_data;
  logic         pin_str_tvalid;
  logic         pin_str_tready;
  logic [127:0] pin_str_tdata;
  logic [2:0]   pin_str_tdest;
  logic         pin_str_tlast;
  logic         pin_res_valid;
  logic         pin_res_ready;
  logic [127:0] pin_res_data;
  logic         pin_cfg_awvalid;
  logic         pin_cfg_awready;
  logic [11:0]  pin_cfg_awaddr;
  logic         pin_cfg_wvalid;
  logic         pin_cfg_wready;
  logic [31:0]  pin_cfg_wdata;
  logic [3:0]   pin_cfg_wstrb;
  logic         pin_cfg_bvalid;
  logic         pin_cfg_bready;
  logic [1:0]   pin_cfg_bresp;
  logic         pin_cfg_arvalid;
  logic         pin_cfg_arready;
  logic [11:0]  pin_cfg_araddr;
  logic         pin_cfg_rvalid;
  logic         pin_cfg_rready;
  logic [31:0]  pin_cfg_rdata;
  logic [1:0]   pin_cfg_rresp;

  `BSP_TOP dut (
    .clk         (clk),
    .lite_phase  (pin_lite_phase),
    .rst_n       (pin_rst_n),
    .lite_rst_n  (pin_lite_rst_n),
    .scan_en     (pin_scan_en),
    .scan_in     (pin_scan_in),
    .scan_out    (pin_scan_out),
    .iss_valid   (pin_iss_valid),
    .iss_ready   (pin_iss_ready),
    .iss_data    (pin_iss_data),
    .rsp_valid   (pin_rsp_valid),
    .rsp_ready   (pin_rsp_ready),
    .rsp_data    (pin_rsp_data),
    .str_tvalid  (pin_str_tvalid),
    .str_tready  (pin_str_tready),
    .str_tdata   (pin_str_tdata),
    .str_tdest   (pin_str_tdest),
    .str_tlast   (pin_str_tlast),
    .res_valid   (pin_res_valid),
    .res_ready   (pin_res_ready),
    .res_data    (pin_res_data),
    .cfg_awvalid (pin_cfg_awvalid),
    .cfg_awready (pin_cfg_awready),
    .cfg_awaddr  (pin_cfg_awaddr),
    .cfg_wvalid  (pin_cfg_wvalid),
    .cfg_wready  (pin_cfg_wready),
    .cfg_wdata   (pin_cfg_wdata),
    .cfg_wstrb   (pin_cfg_wstrb),
    .cfg_bvalid  (pin_cfg_bvalid),
    .cfg_bready  (pin_cfg_bready),
    .cfg_bresp   (pin_cfg_bresp),
    .cfg_arvalid (pin_cfg_arvalid),
    .cfg_arready (pin_cfg_arready),
    .cfg_araddr  (pin_cfg_araddr),
    .cfg_rvalid  (pin_cfg_rvalid),
    .cfg_rready  (pin_cfg_rready),
    .cfg_rdata   (pin_cfg_rdata),
    .cfg_rresp   (pin_cfg_rresp)
  );

  // CLOCKS
  real     period_ns;
  longint  cycle;                 // rising clk edges so far
  realtime lite_edge_time;        // time of the last AXI4-Lite rising edge
  logic    lite_clk;              // the SoC's AXI4-Lite clock
  longint  cycle_limit;

  // Inputs reach the pins on the falling edge and outputs are read just before the rising edge.
  // The block clocks its AXI4-Lite side from a gated clock, and a simulator may update those
  // registers before or after a bench process woken by the same edge, so nothing is read or
  // driven at the rising edge itself.
  task automatic drive_pins();
    pin_lite_phase = lite_phase;
    pin_rst_n = rst_n;
    pin_lite_rst_n = lite_rst_n;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    pin_iss_valid = iss_valid;
    pin_iss_data = iss_data;
    pin_rsp_ready = rsp_ready;
    pin_str_tvalid = str_tvalid;
    pin_str_tdata = str_tdata;
    pin_str_tdest = str_tdest;
    pin_str_tlast = str_tlast;
    pin_res_ready = res_ready;
    pin_cfg_awvalid = cfg_awvalid;
    pin_cfg_awaddr = cfg_awaddr;
    pin_cfg_wvalid = cfg_wvalid;
    pin_cfg_wdata = cfg_wdata;
    pin_cfg_wstrb = cfg_wstrb;
    pin_cfg_bready = cfg_bready;
    pin_cfg_arvalid = cfg_arvalid;
    pin_cfg_araddr = cfg_araddr;
    pin_cfg_rready = cfg_rready;
  endtask

  task automatic sample_pins();
    scan_out = pin_scan_out;
    iss_ready = pin_iss_ready;
    rsp_valid = pin_rsp_valid;
    rsp_data = pin_rsp_data;
    str_tready = pin_str_tready;
    res_valid = pin_res_valid;
    res_data = pin_res_data;
    cfg_awready = pin_cfg_awready;
    cfg_wready = pin_cfg_wready;
    cfg_bvalid = pin_cfg_bvalid;
    cfg_bresp = pin_cfg_bresp;
    cfg_arready = pin_cfg_arready;
    cfg_rvalid = pin_cfg_rvalid;
    cfg_rdata = pin_cfg_rdata;
    cfg_rresp = pin_cfg_rresp;
  endtask

  // lite_clk is set ahead of clk in the same step, so a process woken by clk already sees the new lite_clk.
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    cycle = 0;
    lite_edge_time = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    #(period_ns / 4.0);
    drive_pins();
    #(period_ns / 4.0);
    forever begin
      sample_pins();
      cycle = cycle + 1;
      if (cycle % 2 == 0) begin
        lite_edge_time = $realtime;
        lite_clk = 1'b1;
      end else begin
        lite_clk = 1'b0;
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      drive_pins();
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk)
    lite_phase <= lite_clk;

  // REPORTING
  int errors;
  int results_checked;
  int responses_checked;

  task automatic finish_bench();
    $display("SUMMARY %0d results and %0d responses compared, %0d errors", results_checked, responses_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT)
      finish_bench();
  endtask

  // OPERATION WORDS
  function automatic int popcount(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count = count + int'(value[i]);
    return count;
  endfunction

  function automatic bit returns_result(input logic [63:0] word);
    return (word[59:52] & LANE_MASK) != 8'h00 && (word[63:60] == OP_CTX_RUN || word[63:60] == OP_BYP_RUN ||
                                    word[63:60] == OP_TERM || word[63:60] == OP_RAW);
  endfunction

  function automatic bit returns_response(input logic [63:0] word);
    return (word[59:52] & LANE_MASK) != 8'h00 && (word[63:60] == OP_CTX_READ || word[63:60] == OP_SYNC);
  endfunction

  function automatic bit one_bin_run(input logic [63:0] word);
    return (word[63:60] == OP_CTX_RUN || word[63:60] == OP_BYP_RUN) && word[3:0] == 4'h0;
  endfunction

  function automatic longint context_bins_of(input logic [63:0] word);
    if (word[63:60] != OP_CTX_RUN)
      return 0;
    return longint'(word[3:0] + 1) * popcount(word[59:52] & LANE_MASK);
  endfunction

  function automatic logic [63:0] operation(input logic [3:0] opcode, input logic [7:0] mask, input logic [51:0] operands);
    return {opcode, mask, operands};
  endfunction

  function automatic logic [7:0] differing_lanes(input logic [127:0] got, input logic [127:0] wanted);
    logic [7:0] lanes;
    for (int lane = 0; lane < SLOTS; lane++)
      lanes[lane] = got[16*lane +: 16] !== wanted[16*lane +: 16];
    return lanes;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'h0) ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDRESS_ID:            return "ID";
      ADDRESS_CONTROL:       return "CONTROL";
      ADDRESS_PROFILE:       return "PROFILE";
      ADDRESS_COUNTER_CLEAR: return "COUNTER_CLEAR";
      ADDRESS_STATUS:        return "STATUS";
      ADDRESS_BIN_COUNT:     return "BIN_COUNT";
      ADDRESS_CYCLE_COUNT:   return "CYCLE_COUNT";
      default:
        if (address >= ADDRESS_RING_LEVEL && address < ADDRESS_RING_LEVEL + 4 * SLOTS && address[1:0] == 2'b00)
          return $sformatf("RING_LEVEL[%0d]", (address - ADDRESS_RING_LEVEL) / 4);
        else
          return "unlisted";
    endcase
  endfunction

  // CASE DATA
  logic [131:0] stream_words [MAX_BEATS];      // {tlast, tdest, tdata}
  logic [63:0]  op_words [MAX_OPS];
  logic [127:0] result_words [MAX_RESULTS];
  logic [31:0]  response_words [MAX_RESPONSES];
  logic [31:0]  meta_words [5];
  int           beat_count;
  int           op_count;
  int           result_count;
  int           response_count;
  int           hold_beats;
  string        loaded_case;

  task automatic load_case(input string name);
    string folder;
    int result_ops;
    int response_ops;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_words);
    beat_count = int'(meta_words[0]);
    op_count = int'(meta_words[1]);
`ifdef BSP_CASES
    // The ECO patches edit the six-lane folder above, so a build with cases of its own reads the case
    // again from its folder. Every case name is also a six-lane case.
    folder = {`BSP_CASES, "/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_words);
    beat_count = int'(meta_words[0]);
    op_count = int'(meta_words[1]);
`endif
    result_count = int'(meta_words[2]);
    response_count = int'(meta_words[3]);
    hold_beats = int'(meta_words[4]);
    loaded_case = name;
    if (beat_count > MAX_BEATS || op_count > MAX_OPS || result_count > MAX_RESULTS || response_count > MAX_RESPONSES) begin
      report_error($sformatf("case %s is larger than the bench arrays", name));
      finish_bench();
    end

    if (beat_count > 0)
      $readmemh({folder, "stream.hex"}, stream_words, 0, beat_count - 1);
    if (op_count > 0)
      $readmemh({folder, "ops.hex"}, op_words, 0, op_count - 1);
    if (result_count > 0)
      $readmemh({folder, "results.hex"}, result_words, 0, result_count - 1);
    if (response_count > 0)
      $readmemh({folder, "responses.hex"}, response_words, 0, response_count - 1);

    result_ops = 0;
    response_ops = 0;
    for (int i = 0; i < op_count; i++) begin
      result_ops = result_ops + int'(returns_result(op_words[i]));
      response_ops = response_ops + int'(returns_response(op_words[i]));
    end
    if (result_ops != result_count || response_ops != response_count)
      report_error($sformatf("case %s: ops.hex returns %0d results and %0d responses, meta.hex lists %0d and %0d",
                             name, result_ops, response_ops, result_count, response_count));
    $display("CASE %s: %0d beats, %0d operations, %0d results, %0d responses, hold %0d",
             name, beat_count, op_count, result_count, response_count, hold_beats);
  endtask

  task automatic clear_case(input string name);
    beat_count = 0;
    op_count = 0;
    result_count = 0;
    response_count = 0;
    hold_beats = 0;
    loaded_case = name;
  endtask

  task automatic add_beat(input logic [2:0] lane, input logic last, input logic [127:0] data);
    stream_words[beat_count] = {last, lane, data};
    beat_count = beat_count + 1;
  endtask

  task automatic add_op(input logic [63:0] word);
    op_words[op_count] = word;
    op_count = op_count + 1;
  endtask

  task automatic add_result(input logic [127:0] word);
    result_words[result_count] = word;
    result_count = result_count + 1;
  endtask

  task automatic add_response(input logic [31:0] word);
    response_words[response_count] = word;
    response_count = response_count + 1;
  endtask

  // TRAFFIC STATE
  logic    engine_on;
  int      beats_sent;
  int      ops_sent;
  int      results_seen;
  int      responses_seen;
  int      results_issued;
  int      responses_issued;
  int      stream_limit;
  int      op_limit;
  int      lane_beats [SLOTS];
  int      stream_stall_cycles;
  bit      stream_dma;
  int      dma_lane;
  int      dma_left;
  int      lane_beat_total [SLOTS];
  int      lane_offered [SLOTS];
  int      lane_beat_index [SLOTS][MAX_BEATS];
  int      decode_writes [2];
  int      refill_stalls [2];
  int      result_stalls;
  int      dma_wait_max;               // longest wait of a DMA beat for str_tready
  longint  last_transfer_cycle;
  longint  last_accept_cycle;
  longint  last_result_cycle;
  longint  first_decode_cycle;
  realtime first_decode_time;
  realtime last_result_time;
  longint  context_bins;
  longint  result_accept_cycle [MAX_RESULTS];
  bit      result_eligible [MAX_RESULTS];
  int      latency_samples;
  longint  latency_worst;

  // traffic shape
  int          gaps_pct;
  int          backpressure_pct;
  int          issue_spacing;
  bit          issue_wait_idle;
  bit          latency_phase;
  int          result_sink_mode;
  int          response_sink_mode;
  logic [31:0] stream_random;
  logic [31:0] issue_random;
  logic [31:0] result_random;
  logic [31:0] response_random;
  int          stream_gap;
  int          issue_gap;
  int          result_hold;
  int          response_hold;

  always @(posedge clk) begin : watchdog
    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog after %0d cycles: beats %0d/%0d, operations %0d/%0d, results %0d/%0d, responses %0d/%0d",
                             cycle, beats_sent, beat_count, ops_sent, op_count, results_seen, result_count,
                             responses_seen, response_count));
      finish_bench();
    end
  end

  // Called a quarter cycle after an edge, so offers made here reach the pins in this cycle.
  task automatic start_engine(input bit offer_now);
    beats_sent = 0;
    ops_sent = 0;
    results_seen = 0;
    responses_seen = 0;
    results_issued = 0;
    responses_issued = 0;
    context_bins = 0;
    first_decode_cycle = -1;
    last_transfer_cycle = cycle;
    last_result_cycle = cycle;
    stream_stall_cycles = 0;
    for (int lane = 0; lane < SLOTS; lane++)
      lane_beats[lane] = 0;
    stream_gap = 0;
    issue_gap = 0;
    last_accept_cycle = -1000;
    if (offer_now) begin
      str_tvalid = beat_count > 0 && stream_limit > 0;
      {str_tlast, str_tdest, str_tdata} = stream_words[0];
      iss_valid = op_count > 0 && op_limit > 0 && hold_beats == 0;
      iss_data = op_words[0];
    end
    engine_on = 1'b1;
  endtask

  function automatic bit engine_done();
    return beats_sent == beat_count && ops_sent == op_count && results_seen == result_count &&
           responses_seen == response_count;
  endfunction

  // one clock edge of a polling loop, ending the run when traffic has stopped
  task automatic poll_cycle();
    next_cycle();
    if (engine_on && cycle - last_transfer_cycle > STALL_LIMIT) begin
      report_error($sformatf("case %s stalled for %0d cycles: beats %0d/%0d, operations %0d/%0d, results %0d/%0d, responses %0d/%0d, iss_ready %b str_tready %b res_valid %b rsp_valid %b",
                             loaded_case, STALL_LIMIT, beats_sent, beat_count, ops_sent, op_count, results_seen,
                             result_count, responses_seen, response_count, iss_ready, str_tready, res_valid,
                             rsp_valid));
      finish_bench();
    end
  endtask

  task automatic wait_engine_done();
    while (!engine_done())
      poll_cycle();
    engine_on <= 1'b0;
    repeat (16) next_cycle();
  endtask

  task automatic wait_results_fraction(input int numerator, input int denominator);
    while (results_seen * denominator < result_count * numerator && !engine_done())
      poll_cycle();
  endtask

  // STREAM DRIVER
  always @(posedge clk) begin : stream_driver
    int next_beat;
    bit holding;
    if (engine_on) begin
      next_beat = beats_sent;
      holding = str_tvalid && !str_tready;
      if (str_tvalid && str_tready) begin
        next_beat = next_beat + 1;
        if (stream_dma && stream_stall_cycles > dma_wait_max)
          dma_wait_max <= stream_stall_cycles;
        lane_beats[str_tdest] <= lane_beats[str_tdest] + 1;
        last_transfer_cycle <= cycle;
        if (first_decode_cycle >= 0)
          decode_writes[int'(str_tdest) / (LANES / 2)] <= decode_writes[int'(str_tdest) / (LANES / 2)] + 1;
      end
      beats_sent <= next_beat;
      stream_stall_cycles <= holding ? stream_stall_cycles + 1 : 0;

      // The DMA never writes more words than a ring has room for, so the port only stalls when
      // refills have taken the bank while the input buffer held a write.
      if (stream_dma && holding && first_decode_cycle >= 0)
        refill_stalls[int'(str_tdest) / (LANES / 2)] <= refill_stalls[int'(str_tdest) / (LANES / 2)] + 1;

      if (!holding) begin
        if (stream_dma) begin
          if (dma_left > 0) begin
            str_tvalid <= 1'b1;
            {str_tlast, str_tdest, str_tdata} <= stream_words[lane_beat_index[dma_lane][lane_offered[dma_lane]]];
            lane_offered[dma_lane] = lane_offered[dma_lane] + 1;
            dma_left = dma_left - 1;
          end else begin
            str_tvalid <= 1'b0;
          end
        end else if (stream_gap > 0) begin
          stream_gap = stream_gap - 1;
          str_tvalid <= 1'b0;
        end else if (next_beat < beat_count && next_beat < stream_limit) begin
          str_tvalid <= 1'b1;
          {str_tlast, str_tdest, str_tdata} <= stream_words[next_beat];
          if (gaps_pct > 0) begin
            stream_random = xorshift(stream_random);
            if (stream_random % 100 < gaps_pct)
              stream_gap = (stream_random[27:24] == 4'h0) ? 16 + int'(stream_random[20:16]) : 1 + int'(stream_random[9:8]);
          end
        end else begin
          str_tvalid <= 1'b0;
        end
      end
    end
  end

  // ISSUE DRIVER
  always @(posedge clk) begin : issue_driver
    int next_op;
    int next_result;
    int next_response;
    bit hold_done;
    bit spacing_done;
    if (engine_on) begin
      next_op = ops_sent;
      next_result = results_issued;
      next_response = responses_issued;
      if (iss_valid && iss_ready) begin
        next_op = next_op + 1;
        last_accept_cycle = cycle;
        last_transfer_cycle <= cycle;
        context_bins <= context_bins + context_bins_of(iss_data);
        if (returns_result(iss_data)) begin
          if (next_result < MAX_RESULTS) begin
            result_accept_cycle[next_result] = cycle;
            result_eligible[next_result] = latency_phase && one_bin_run(iss_data);
          end
          if (first_decode_cycle < 0) begin
            first_decode_cycle <= cycle;
            first_decode_time <= $realtime;
          end
          next_result = next_result + 1;
        end
        if (returns_response(iss_data))
          next_response = next_response + 1;
      end
      ops_sent <= next_op;
      results_issued <= next_result;
      responses_issued <= next_response;

      hold_done = hold_beats == 0 || beats_sent >= hold_beats;
      spacing_done = issue_spacing == 0 ||
                     (cycle - last_accept_cycle >= issue_spacing &&
                      (!issue_wait_idle || (results_seen == next_result && responses_seen == next_response &&
                                            cycle - last_result_cycle >= issue_spacing)));
      if (!(iss_valid && !iss_ready)) begin
        if (issue_gap > 0) begin
          issue_gap = issue_gap - 1;
          iss_valid <= 1'b0;
        end else if (next_op < op_count && next_op < op_limit && hold_done && spacing_done) begin
          iss_valid <= 1'b1;
          iss_data <= op_words[next_op];
          if (gaps_pct > 0) begin
            issue_random = xorshift(issue_random);
            if (issue_random % 100 < gaps_pct)
              issue_gap = (issue_random[27:24] == 4'h0) ? 12 + int'(issue_random[20:16]) : 1 + int'(issue_random[9:8]);
          end
        end else begin
          iss_valid <= 1'b0;
        end
      end
    end
  end

  // RESULT AND RESPONSE SINKS
  always @(posedge clk) begin : result_sink
    case (result_sink_mode)
      SINK_RANDOM: begin
        if (result_hold > 0) begin
          result_hold = result_hold - 1;
          res_ready <= 1'b0;
        end else begin
          result_random = xorshift(result_random);
          if (result_random % 100 < backpressure_pct) begin
            res_ready <= 1'b0;
            result_hold = (result_random[27:25] == 3'h0) ? 20 + int'(result_random[21:16]) : int'(result_random[9:8]);
          end else begin
            res_ready <= 1'b1;
          end
        end
      end
      SINK_GATE: res_ready <= (cycle % 96) >= 64;
      SINK_DUTY: res_ready <= (cycle % RESULT_DUTY) != RESULT_DUTY - 1;
      default:   res_ready <= 1'b1;
    endcase
    if (engine_on && first_decode_cycle >= 0 && res_valid === 1'b1 && res_ready !== 1'b1)
      result_stalls <= result_stalls + 1;
  end

  always @(posedge clk) begin : response_sink
    case (response_sink_mode)
      SINK_RANDOM: begin
        if (response_hold > 0) begin
          response_hold = response_hold - 1;
          rsp_ready <= 1'b0;
        end else begin
          response_random = xorshift(response_random);
          if (response_random % 100 < backpressure_pct) begin
            rsp_ready <= 1'b0;
            response_hold = (response_random[27:25] == 3'h0) ? 10 + int'(response_random[20:16]) : int'(response_random[9:8]);
          end else begin
            rsp_ready <= 1'b1;
          end
        end
      end
      default: rsp_ready <= 1'b1;
    endcase
  end

  // RESULT AND RESPONSE CHECKS
  longint core_reset_low_edge;        // first edge that sampled rst_n low
  longint core_reset_high_edge;       // first edge after it that sampled rst_n high
  bit     rst_n_sampled_high;
  bit     issue_ready_seen;
  bit     stream_ready_seen;

  // Nothing is judged before the first core reset has been sampled, since gate-level runs start
  // from random state.
  function automatic bit core_reset_acted();
    return core_reset_low_edge >= 0 && cycle > core_reset_low_edge;
  endfunction

  always @(posedge clk) begin : result_monitor
    longint latency;
    if (core_reset_acted() && res_valid === 1'b1 && res_ready === 1'b1) begin
      last_transfer_cycle <= cycle;
      last_result_cycle <= cycle;
      last_result_time <= $realtime;
      if (results_seen >= result_count) begin
        report_error($sformatf("unexpected result %h after %0d of %0d in case %s", res_data, results_seen,
                               result_count, loaded_case));
      end else begin
        results_checked = results_checked + 1;
        if (res_data !== result_words[results_seen])
          report_error($sformatf("result %0d of case %s: got %h, expected %h (lanes %b differ)", results_seen,
                                 loaded_case, res_data, result_words[results_seen],
                                 differing_lanes(res_data, result_words[results_seen])));
        if (result_eligible[results_seen]) begin
          latency = cycle - result_accept_cycle[results_seen];
          latency_samples = latency_samples + 1;
          if (latency > latency_worst)
            latency_worst = latency;
          assert (latency <= LATENCY_BOUND)
          else report_error($sformatf("result %0d left %0d cycles after its operation was accepted at cycle %0d, bound %0d",
                                      results_seen, latency, result_accept_cycle[results_seen], LATENCY_BOUND));
        end
        results_seen <= results_seen + 1;
      end
    end
  end

  always @(posedge clk) begin : response_monitor
    if (core_reset_acted() && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      last_transfer_cycle <= cycle;
      if (responses_seen >= response_count) begin
        report_error($sformatf("unexpected response %h after %0d of %0d in case %s", rsp_data, responses_seen,
                               response_count, loaded_case));
      end else begin
        responses_checked = responses_checked + 1;
        if (rsp_data !== response_words[responses_seen])
          report_error($sformatf("response %0d of case %s: got %h, expected %h", responses_seen, loaded_case,
                                 rsp_data, response_words[responses_seen]));
        responses_seen <= responses_seen + 1;
      end
    end
  end

  // CORE RESET CHECKS

  always @(posedge clk) begin : core_reset_monitor
    bit in_window;
    if (rst_n !== 1'b1 && rst_n_sampled_high) begin
      core_reset_low_edge = cycle;
      core_reset_high_edge = -1;
    end
    if (rst_n === 1'b1 && !rst_n_sampled_high && core_reset_low_edge >= 0) begin
      core_reset_high_edge = cycle;
      issue_ready_seen = 1'b0;
      stream_ready_seen = 1'b0;
    end
    rst_n_sampled_high = rst_n === 1'b1;

    in_window = core_reset_low_edge >= 0 && cycle > core_reset_low_edge &&
                (core_reset_high_edge < 0 || cycle <= core_reset_high_edge + 4);
    if (in_window && {iss_ready, str_tready, rsp_valid, res_valid} !== 4'b0000)
      report_error($sformatf("core reset: iss_ready %b str_tready %b rsp_valid %b res_valid %b, all must be low (rst_n low from cycle %0d)",
                             iss_ready, str_tready, rsp_valid, res_valid, core_reset_low_edge));

    if (core_reset_high_edge >= 0 && cycle > core_reset_high_edge + 4) begin
      issue_ready_seen = issue_ready_seen || iss_ready === 1'b1;
      stream_ready_seen = stream_ready_seen || str_tready === 1'b1;
      if (cycle == core_reset_high_edge + 6 && !(issue_ready_seen && stream_ready_seen))
        report_error($sformatf("core reset: iss_ready %b str_tready %b not high five cycles after rst_n was sampled high at cycle %0d",
                               issue_ready_seen, stream_ready_seen, core_reset_high_edge));
    end

    if (core_reset_acted()) begin
      if ((^{iss_ready, str_tready, rsp_valid, res_valid, scan_out}) === 1'bx)
        report_error($sformatf("unknown core output: iss_ready %b str_tready %b rsp_valid %b res_valid %b scan_out %h",
                               iss_ready, str_tready, rsp_valid, res_valid, scan_out));
      if (res_valid === 1'b1 && (^res_data) === 1'bx)
        report_error($sformatf("unknown bits in res_data %h", res_data));
      if (rsp_valid === 1'b1 && (^rsp_data) === 1'bx)
        report_error($sformatf("unknown bits in rsp_data %h", rsp_data));
    end
  end

  // AXI4-LITE RESET AND PHASE CHECKS
  bit lite_rst_n_sampled_low;
  bit lite_reset_seen;

  // The block's lite_clk needs two edges of lite_phase after power-up before it runs in phase, so
  // its first edge may be at cycle 4 and its outputs are judged from cycle 6 on.
  always @(posedge lite_clk) begin : lite_reset_monitor
    if (cycle >= 6 && lite_rst_n_sampled_low && {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b00000)
      report_error($sformatf("AXI4-Lite reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be low",
                             cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));

    if (cycle >= 6 && core_reset_low_edge >= 0 && cycle >= core_reset_low_edge + 3 &&
        (core_reset_high_edge < 0 || cycle <= core_reset_high_edge + 4) &&
        {cfg_awready, cfg_wready, cfg_arready} !== 3'b000)
      report_error($sformatf("core reset: awready %b wready %b arready %b, all must be low (rst_n low from cycle %0d)",
                             cfg_awready, cfg_wready, cfg_arready, core_reset_low_edge));

    if (cycle >= 6 && lite_reset_seen && !lite_rst_n_sampled_low && core_reset_low_edge >= 0) begin
      if ((^{cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}) === 1'bx)
        report_error($sformatf("unknown AXI4-Lite output: awready %b wready %b arready %b bvalid %b rvalid %b",
                               cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
      if (cfg_bvalid === 1'b1 && (^cfg_bresp) === 1'bx)
        report_error("unknown bits in cfg_bresp");
      if (cfg_rvalid === 1'b1 && (^{cfg_rdata, cfg_rresp}) === 1'bx)
        report_error($sformatf("unknown bits in cfg_rdata %h or cfg_rresp %b", cfg_rdata, cfg_rresp));
    end

    if (lite_rst_n !== 1'b1) begin
      lite_rst_n_sampled_low = 1'b1;
      lite_reset_seen = 1'b1;
    end else begin
      lite_rst_n_sampled_low = 1'b0;
    end
  end

  // Every change of an AXI4-Lite output must fall in the step of an AXI4-Lite rising edge.
  // A change on the core edge between two of them means the block's lite_clk is a core cycle off.
  always @(pin_cfg_awready or pin_cfg_wready or pin_cfg_bvalid or pin_cfg_bresp or pin_cfg_arready or pin_cfg_rvalid or
           pin_cfg_rdata or pin_cfg_rresp) begin : lite_phase_check
    if (cycle >= 4 && $realtime != lite_edge_time)
      report_error($sformatf("AXI4-Lite output changed at %0.3f ns, %0.3f ns after the last AXI4-Lite rising edge",
                             $realtime, $realtime - lite_edge_time));
  end

  // AXI4-LITE MASTER
  longint write_accept_cycle;
  longint read_accept_cycle;

  // Bench processes that steer the traffic act a quarter cycle after the edge, never at the edge
  // itself, so the drivers and monitors woken by that edge all see the same state.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic next_lite_cycle();
    @(posedge lite_clk);
    #(period_ns / 4.0);
  endtask

  // inside the core cycle that begins with an AXI4-Lite edge, inputs set now reach the next one
  task automatic lite_align();
    if (lite_clk !== 1'b1)
      next_lite_cycle();
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    bit address_done;
    bit data_done;
    lite_align();
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= address;
    cfg_wvalid <= 1'b1;
    cfg_wdata <= data;
    cfg_wstrb <= strobe;
    cfg_bready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      waited = waited + 1;
      if (!address_done && cfg_awready === 1'b1) begin
        address_done = 1'b1;
        cfg_awvalid <= 1'b0;
      end
      if (!data_done && cfg_wready === 1'b1) begin
        data_done = 1'b1;
        cfg_wvalid <= 1'b0;
      end
      if (waited > LITE_TIMEOUT) begin
        report_error($sformatf("write of %s (0x%03h) not accepted in %0d AXI4-Lite cycles", register_name(address),
                               address, LITE_TIMEOUT));
        finish_bench();
      end
    end
    write_accept_cycle = cycle;

    do begin
      @(posedge lite_clk);
      waited = waited + 1;
      if (waited > LITE_TIMEOUT) begin
        report_error($sformatf("no write response for %s (0x%03h)", register_name(address), address));
        finish_bench();
      end
    end while (cfg_bvalid !== 1'b1);
    cfg_bready <= 1'b0;
    if (cfg_bresp !== 2'b00)
      report_error($sformatf("write of %s (0x%03h) answered %b, not OKAY", register_name(address), address, cfg_bresp));
    #(period_ns / 4.0);
  endtask

  // One channel of a write, offered alone until accepted. No response may come before it.
  task automatic lite_write_channel(input bit data_channel, input logic [11:0] address, input logic [31:0] data);
    int    waited;
    string channel;
    channel = data_channel ? "data" : "address";
    lite_align();
    if (data_channel) begin
      cfg_wvalid <= 1'b1;
      cfg_wdata <= data;
      cfg_wstrb <= 4'hF;
    end else begin
      cfg_awvalid <= 1'b1;
      cfg_awaddr <= address;
    end
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited = waited + 1;
      if (cfg_bvalid !== 1'b0)
        report_error($sformatf("write response for %s (0x%03h) before its %s was accepted", register_name(address),
                               address, channel));
      if (waited > LITE_TIMEOUT) begin
        report_error($sformatf("%s of a write of %s (0x%03h) not accepted in %0d AXI4-Lite cycles", channel,
                               register_name(address), address, LITE_TIMEOUT));
        finish_bench();
      end
    end while ((data_channel ? cfg_wready : cfg_awready) !== 1'b1);
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    #(period_ns / 4.0);
  endtask

  // One write with the second channel offered lead AXI4-Lite cycles after the first was accepted
  task automatic lite_write_apart(input logic [11:0] address, input logic [31:0] data, input bit data_first,
                                  input int lead);
    int    waited;
    string first;
    first = data_first ? "data" : "address";
    lite_write_channel(data_first, address, data);
    repeat (lead) begin
      next_lite_cycle();
      if (cfg_bvalid !== 1'b0)
        report_error($sformatf("write response for %s (0x%03h) with only its %s accepted", register_name(address),
                               address, first));
    end
    lite_write_channel(!data_first, address, data);
    write_accept_cycle = cycle;

    cfg_bready <= 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited = waited + 1;
      if (waited > LITE_TIMEOUT) begin
        report_error($sformatf("no write response for %s (0x%03h) sent %s first", register_name(address), address,
                               first));
        finish_bench();
      end
    end while (cfg_bvalid !== 1'b1);
    cfg_bready <= 1'b0;
    if (cfg_bresp !== 2'b00)
      report_error($sformatf("write of %s (0x%03h) answered %b, not OKAY", register_name(address), address, cfg_bresp));
    next_lite_cycle();
    if (cfg_bvalid !== 1'b0)
      report_error($sformatf("second write response for %s (0x%03h) sent %s first", register_name(address), address,
                             first));
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    lite_align();
    cfg_arvalid <= 1'b1;
    cfg_araddr <= address;
    cfg_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited = waited + 1;
      if (waited > LITE_TIMEOUT) begin
        report_error($sformatf("read of %s (0x%03h) not accepted in %0d AXI4-Lite cycles", register_name(address),
                               address, LITE_TIMEOUT));
        finish_bench();
      end
    end while (cfg_arready !== 1'b1);
    cfg_arvalid <= 1'b0;
    read_accept_cycle = cycle;

    do begin
      @(posedge lite_clk);
      waited = waited + 1;
      if (waited > LITE_TIMEOUT) begin
        report_error($sformatf("no read data for %s (0x%03h)", register_name(address), address));
        finish_bench();
      end
    end while (cfg_rvalid !== 1'b1);
    cfg_rready <= 1'b0;
    data = cfg_rdata;
    if (cfg_rresp !== 2'b00)
      report_error($sformatf("read of %s (0x%03h) answered %b, not OKAY", register_name(address), address, cfg_rresp));
    #(period_ns / 4.0);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string when);
    logic [31:0] data;
    lite_read(address, data);
    if (data !== value)
      report_error($sformatf("%s: %s (0x%03h) reads %h, expected %h", when, register_name(address), address, data, value));
  endtask

  task automatic expect_cycle_count(input longint wanted, input string when);
    logic [31:0] data;
    lite_read(ADDRESS_CYCLE_COUNT, data);
    if (longint'(data) < wanted - 1 || longint'(data) > wanted + 1)
      report_error($sformatf("%s: CYCLE_COUNT reads %0d, expected %0d (+-1)", when, data, wanted));
  endtask

  task automatic check_bin_count(input string when);
    lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
    expect_register(ADDRESS_BIN_COUNT, 32'(context_bins), when);
  endtask

  // RESETS
  longint core_release_cycle;

  task automatic initial_reset();
    rst_n <= 1'b0;
    lite_rst_n <= 1'b0;
    repeat (16) next_cycle();
    lite_align();
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    repeat (10) next_cycle();
  endtask

  // core reset pulse, sampled low at exactly length edges
  task automatic core_reset(input int length);
    rst_n <= 1'b0;
    repeat (length) next_cycle();
    rst_n <= 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic lite_reset(input int length);
    lite_align();
    lite_rst_n <= 1'b0;
    repeat (length) next_lite_cycle();
    lite_rst_n <= 1'b1;
  endtask

  // FILE-DRIVEN RUNS
  task automatic run_case(input string name);
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    load_case(name);
    start_engine(1'b0);
    wait_engine_done();
    check_bin_count({"after case ", name});
  endtask

  task automatic run_ring(input string name);
    logic [31:0] level;
    int          beats_before;
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    load_case(name);
    op_limit = 0;
    start_engine(1'b0);

    // ring full, before any operation
    while (stream_stall_cycles < 32 && beats_sent < beat_count)
      poll_cycle();
    if (beats_sent >= beat_count) begin
      report_error($sformatf("case %s: every beat was accepted without the stream stalling on a full ring", name));
    end else begin
      beats_before = beats_sent;
      if (str_tdest != 3'd0)
        report_error($sformatf("stream stalled on a beat for lane %0d, not lane 0", str_tdest));
      if (lane_beats[0] < 64 || lane_beats[0] > 66)
        report_error($sformatf("stream stalled after %0d beats for lane 0; its ring takes 64 and the input 2 more",
                               lane_beats[0]));
      lite_read(ADDRESS_RING_LEVEL, level);
      if (level !== 32'd64)
        report_error($sformatf("RING_LEVEL[0] reads %0d with the ring full, expected 64", level));
      for (int lane = 1; lane < SLOTS; lane++)
        expect_register(ADDRESS_RING_LEVEL + 12'(4 * lane), (lane < LANES) ? 32'(lane_beats[lane]) : 32'h0, "ring full");
      if (beats_sent != beats_before || str_tready !== 1'b0)
        report_error("stream moved on while lane 0 had consumed nothing");
      $display("RING lane 0 full after %0d beats, stall held for %0d cycles", lane_beats[0], stream_stall_cycles);
    end
    op_limit <= op_count;

    wait_engine_done();
    check_bin_count({"after case ", name});
  endtask

  task automatic run_latency(input string name);
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    load_case(name);
    issue_spacing = LATENCY_SPACING;
    issue_wait_idle = 1'b1;
    latency_phase = 1'b1;
    start_engine(1'b0);

    // The second half runs with res_ready low for 64 of every 96 cycles, so that a lane whose only
    // work is an unread result goes idle with it pending.
    while (!(results_issued * 2 >= result_count && results_seen == results_issued && responses_seen == responses_issued) &&
           !engine_done())
      poll_cycle();
    latency_phase <= 1'b0;
    issue_wait_idle <= 1'b0;
    result_sink_mode <= SINK_GATE;
    $display("LATENCY phase with held results from result %0d of %0d", results_seen, result_count);

    wait_engine_done();
    result_sink_mode <= SINK_READY;
    $display("LATENCY %0d one-bin runs measured, worst %0d cycles from acceptance to transfer", latency_samples,
             latency_worst);
    if (latency_samples == 0)
      report_error($sformatf("case %s gave no one-bin run to measure", name));
    check_bin_count({"after case ", name});
  endtask

  // STOPPED DECODERS
  // Operations pause after every SYNC of the whole mask, and STATUS must then show no lane busy and
  // the lanes stopped that the SYNC response names.
  task automatic run_stopped(input string name);
    int pauses;
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    load_case(name);
    op_limit = 0;
    start_engine(1'b0);
    pauses = 0;
    for (int op = 0; op < op_count; op++) begin
      if (op_words[op][63:60] == OP_SYNC && (op_words[op][59:52] & LANE_MASK) == LANE_MASK) begin
        op_limit <= op + 1;
        while (!(ops_sent == op + 1 && results_seen == results_issued && responses_seen == responses_issued))
          poll_cycle();
        expect_register(ADDRESS_STATUS, {16'h0, response_words[responses_seen - 1][23:16], 8'h00},
                        $sformatf("after the SYNC of operation %0d", op));
        pauses = pauses + 1;
      end
    end
    if (pauses == 0)
      report_error($sformatf("case %s has no SYNC of every lane", name));
    op_limit <= op_count;
    wait_engine_done();
    $display("STOPPED case %s: STATUS compared after %0d SYNC operations", name, pauses);
    check_bin_count({"after case ", name});
  endtask

  // DMA that writes a lane only as many words as RING_LEVEL leaves room for, in bursts, while the
  // lanes decode. Levels are read with the port quiet, so every word sent is already counted.
  bit dma_done;

  task automatic dma_sort();
    int lane;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lane_beat_total[slot] = 0;
      lane_offered[slot] = 0;
    end
    for (int beat = 0; beat < beat_count; beat++) begin
      lane = int'(stream_words[beat][130:128]);
      lane_beat_index[lane][lane_beat_total[lane]] = beat;
      lane_beat_total[lane] = lane_beat_total[lane] + 1;
    end
  endtask

  function automatic bit dma_pending();
    for (int lane = 0; lane < SLOTS; lane++)
      if (lane_offered[lane] < lane_beat_total[lane])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic dma_burst(input int lane, input int words);
    dma_lane = lane;
    dma_left = words;
    while (dma_left > 0)
      next_cycle();
  endtask

  task automatic dma_run();
    logic [31:0] level;
    int          room [SLOTS];
    int          words;
    int          target;
    bit          sent;
    while (dma_pending()) begin
      while (dma_left > 0 || str_tvalid === 1'b1)
        next_cycle();
      repeat (DMA_SETTLE) next_cycle();

      // ring levels
      for (int lane = 0; lane < SLOTS; lane++) begin
        room[lane] = 0;
        if (lane_offered[lane] < lane_beat_total[lane]) begin
          if (lane < LANES) begin
            lite_read(ADDRESS_RING_LEVEL + 12'(4 * lane), level);
            room[lane] = RING_WORDS - int'(level);
          end else begin
            room[lane] = RING_WORDS;
          end
        end
      end

      // bursts, round robin over the lanes, taking the banks in turn
      do begin
        sent = 1'b0;
        for (int turn = 0; turn < SLOTS; turn++) begin
          target = (turn < LANES) ? turn / 2 + (turn % 2) * (LANES / 2) : turn;
          words = lane_beat_total[target] - lane_offered[target];
          if (words > DMA_BURST)
            words = DMA_BURST;
          if (words > 0 && room[target] >= words) begin
            dma_burst(target, words);
            room[target] = room[target] - words;
            sent = 1'b1;
          end
        end
      end while (sent);
      repeat (DMA_POLL) next_cycle();
    end
    dma_done = 1'b1;
  endtask

  task automatic run_workload(input string name);
    longint  control_on_cycle;
    longint  control_off_cycle;
    longint  window_cycles;
    real     rate_pct;
    realtime idle_start_time;
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    control_on_cycle = write_accept_cycle;
    load_case(name);
    dma_sort();
    stream_dma = 1'b1;
    dma_done = 1'b0;
    result_sink_mode = SINK_DUTY;
    start_engine(1'b0);
    fork
      dma_run();
    join_none
    wait_engine_done();
    while (!dma_done)
      next_cycle();

    lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
    control_off_cycle = write_accept_cycle;
    expect_register(ADDRESS_BIN_COUNT, 32'(context_bins), "after the workload");
    expect_cycle_count(control_off_cycle - control_on_cycle, "after the workload");

    window_cycles = last_result_cycle - first_decode_cycle;
    if (window_cycles <= 0) begin
      report_error("workload window is empty");
      window_cycles = 1;
    end
    rate_pct = 100.0 * real'(context_bins) / (real'(window_cycles) * real'(LANES) / 2.0);
    $display("WORKLOAD %0d context-coded bins in %0d cycles", context_bins, window_cycles);
    for (int lane = 0; lane < LANES; lane++)
      $display("WORKLOAD lane %0d: %0d stream words, ring wrapped %0d times", lane, lane_beats[lane],
               (lane_beats[lane] - 1) / RING_WORDS);
    for (int bank = 0; bank < 2; bank++)
      $display("WORKLOAD bank %0d: %0d writes while decoding, %0d stream stall cycles behind refills", bank,
               decode_writes[bank], refill_stalls[bank]);
    $display("WORKLOAD res_ready low one cycle in %0d, %0d cycles with a result held", RESULT_DUTY, result_stalls);
    $display("WORKLOAD longest DMA write wait %0d cycles", dma_wait_max);
    // The six-lane revisions keep the recorded figures of their release, so only the derivative adds this one
    if (LANES == 8)
      $display("FIGURE dma_write_wait_max %0d", dma_wait_max);
    $display("FIGURE ctx_rate_pct %0.1f", rate_pct);
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE workload_start_ns %0.3f", first_decode_time);
    $display("FIGURE workload_end_ns %0.3f", last_result_time);
    if (rate_pct < 80.0)
      report_error($sformatf("context-coded bin rate %0.1f%% of peak is under 80%%", rate_pct));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_beats[lane] <= 2 * RING_WORDS)
        report_error($sformatf("lane %0d ring took %0d words and did not wrap twice", lane, lane_beats[lane]));
    for (int bank = 0; bank < 2; bank++)
      if (refill_stalls[bank] == 0)
        report_error($sformatf("no DMA write of bank %0d waited behind a refill", bank));

    // idle window, ports quiet and clocks running
    repeat (4) next_cycle();
    idle_start_time = $realtime;
    repeat (IDLE_CYCLES) next_cycle();
    $display("FIGURE idle_start_ns %0.3f", idle_start_time);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // FOUR STARTS IN A BANK
  // Every lane decodes a few bypass runs of a first substream of zeros, which leaves most of its words in
  // the ring, and one LANE_START then starts every lane, so the lanes of each bank discard at once while
  // the DMA writes their second substreams. A second substream begins with a word of ones, whose offset
  // of 511 makes its first terminate bin 1, so a lane that starts anywhere but at that word decodes 0.
  localparam int START_OLD_WORDS = 48;
  localparam int START_NEW_WORDS = 24;
  localparam int START_RUNS = 4;
  localparam logic [15:0] START_TAG = 16'h5157;

  task automatic build_start_case();
    logic [127:0] ones_result;
    clear_case("four_start");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < START_OLD_WORDS; word++)
        add_beat(3'(lane), word == START_OLD_WORDS - 1, 128'h0);
      for (int word = 0; word < START_NEW_WORDS; word++)
        add_beat(3'(lane), word == START_NEW_WORDS - 1, (word == 0) ? {128{1'b1}} : 128'h0);
    end

    add_op(operation(OP_LANE_START, LANE_MASK, 52'h0));
    repeat (START_RUNS) begin
      add_op(operation(OP_BYP_RUN, LANE_MASK, {48'h0, 4'd15}));
      add_result(128'h0);
    end
    add_op(operation(OP_LANE_START, LANE_MASK, 52'h0));
    add_op(operation(OP_TERM, LANE_MASK, 52'h0));
    ones_result = 128'h0;
    for (int lane = 0; lane < LANES; lane++)
      ones_result[16*lane +: 16] = 16'h1;
    add_result(ones_result);
    add_op(operation(OP_SYNC, LANE_MASK, {36'h0, START_TAG}));
    add_response({8'h00, LANE_MASK, START_TAG});

    // operations wait for the first substreams
    hold_beats = LANES * START_OLD_WORDS;
  endtask

  task automatic run_four_start();
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    build_start_case();
    dma_sort();
    stream_dma = 1'b1;
    dma_done = 1'b0;
    start_engine(1'b0);
    fork
      dma_run();
    join_none
    wait_engine_done();
    while (!dma_done)
      next_cycle();

    $display("START %0d lanes a bank started at once, longest DMA write wait %0d cycles", LANES / 2, dma_wait_max);
    $display("FIGURE dma_write_wait_max %0d", dma_wait_max);
    if (dma_wait_max == 0)
      report_error("no DMA write waited behind the discards");
    expect_register(ADDRESS_STATUS, {16'h0, LANE_MASK, 8'h00}, "with every lane stopped in its second substream");
    check_bin_count("after the four starts");
  endtask

  // RESET RUNS
  logic [31:0] held_read_data;
  bit          held_read_done;
  bit          first_write_done;

  task automatic run_reset_core();
    longint      reset_start;
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    load_case("random_1");
    start_engine(1'b0);
    wait_results_fraction(1, 3);

    // core reset in mid-traffic, offers left on the ports
    lite_align();
    reset_start = cycle;
    $display("RESET core reset from cycle %0d after %0d of %0d results", cycle, results_seen, result_count);
    rst_n <= 1'b0;
    next_cycle();
    engine_on <= 1'b0;
    load_case("after_reset");
    repeat (4) next_cycle();

    // read held back by the reset, answered once the core is out of it
    held_read_done = 1'b0;
    fork
      begin
        lite_read(ADDRESS_CONTROL, held_read_data);
        held_read_done = 1'b1;
      end
    join_none
    while (cycle < reset_start + 12)
      next_cycle();

    // release with an issue, a beat and a write all offered in the first cycle
    rst_n <= 1'b1;
    start_engine(1'b1);
    first_write_done = 1'b0;
    fork
      begin
        lite_write(ADDRESS_COUNTER_CLEAR, 32'h1, 4'hF);
        first_write_done = 1'b1;
      end
    join_none
    while (!(held_read_done && first_write_done))
      next_cycle();
    if (held_read_data !== 32'h1)
      report_error($sformatf("CONTROL read during the core reset returned %h, expected 00000001", held_read_data));
    $display("RESET read held through the core reset accepted at cycle %0d, release at cycle %0d", read_accept_cycle,
             reset_start + 12);

    wait_engine_done();
    expect_register(ADDRESS_CONTROL, 32'h1, "after the core reset");
    check_bin_count("case after_reset following the core reset");
  endtask

  task automatic run_reset_lite();
    logic [31:0] first_count;
    logic [31:0] second_count;
    initial_reset();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    lite_write(ADDRESS_PROFILE, 32'hFFFF_FFFF, 4'hF);
    load_case("random_2");
    start_engine(1'b0);
    wait_results_fraction(1, 3);

    // AXI4-Lite reset alone, read offered in the first cycle after it
    lite_align();
    $display("RESET AXI4-Lite reset from cycle %0d after %0d of %0d results", cycle, results_seen, result_count);
    lite_rst_n <= 1'b0;
    repeat (6) next_lite_cycle();
    lite_rst_n <= 1'b1;
    expect_register(ADDRESS_CONTROL, 32'h0, "first read after the AXI4-Lite reset");
    expect_register(ADDRESS_PROFILE, 32'h0, "after the AXI4-Lite reset");
    expect_register(ADDRESS_ID, EXPECTED_ID, "after the AXI4-Lite reset");

    // the reset CONTROL stops the core counters, which keep their count
    lite_read(ADDRESS_CYCLE_COUNT, first_count);
    repeat (20) next_cycle();
    lite_read(ADDRESS_CYCLE_COUNT, second_count);
    if (first_count == 32'h0 || first_count !== second_count)
      report_error($sformatf("CYCLE_COUNT reads %0d then %0d after the AXI4-Lite reset; it must hold a nonzero count",
                             first_count, second_count));

    wait_engine_done();
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    expect_register(ADDRESS_CONTROL, 32'h1, "after case random_2");

    // half writes dropped by an AXI4-Lite reset, each followed by a write in the other order
    lite_write_channel(1'b0, ADDRESS_COUNTER_CLEAR, 32'h0);
    lite_reset(4);
    lite_write_apart(ADDRESS_CONTROL, 32'h1, 1'b1, 2);
    expect_register(ADDRESS_CONTROL, 32'h1, "after a reset that dropped a lone address, then a write sent data first");
    lite_write_channel(1'b1, ADDRESS_CONTROL, 32'h0);
    lite_reset(4);
    lite_write_apart(ADDRESS_CONTROL, 32'h1, 1'b0, 2);
    expect_register(ADDRESS_CONTROL, 32'h1, "after a reset that dropped lone data, then a write sent address first");
  endtask

  int     control_value;
  longint clear_offset;

  // One write of CONTROL or COUNTER_CLEAR with an 8-cycle core reset starting offset cycles after the
  // write is offered (before it when negative). The write must be accepted once and take effect.
  task automatic reset_during_write(input logic [11:0] address, input int offset);
    logic [31:0] value;
    logic [31:0] first_count;
    logic [31:0] second_count;
    longint      write_start;
    value = (address == ADDRESS_CONTROL) ? 32'(control_value ^ 1) : 32'h1;
    lite_align();
    write_start = cycle;
    fork
      begin
        if (offset < 0)
          repeat (-offset) next_cycle();
        lite_write(address, value, 4'hF);
      end
      begin
        if (offset > 0)
          repeat (offset) next_cycle();
        core_reset(8);
      end
    join
    repeat (8) next_cycle();

    if (address == ADDRESS_CONTROL) begin
      control_value = int'(value);
      expect_register(ADDRESS_CONTROL, value, $sformatf("CONTROL written with a core reset at offset %0d", offset));
      lite_read(ADDRESS_CYCLE_COUNT, first_count);
      repeat (16) next_cycle();
      lite_read(ADDRESS_CYCLE_COUNT, second_count);
      if (value[0] ? second_count <= first_count : second_count != first_count)
        report_error($sformatf("CONTROL %0d written with a core reset at offset %0d: CYCLE_COUNT reads %0d then %0d",
                               value, offset, first_count, second_count));
    end else begin
      lite_read(ADDRESS_CYCLE_COUNT, first_count);
      if (write_accept_cycle > core_release_cycle) begin
        if (longint'(first_count) < read_accept_cycle - write_accept_cycle + clear_offset - 1 ||
            longint'(first_count) > read_accept_cycle - write_accept_cycle + clear_offset + 1)
          report_error($sformatf("COUNTER_CLEAR accepted at cycle %0d after a core reset at offset %0d: CYCLE_COUNT %0d at cycle %0d",
                                 write_accept_cycle, offset, first_count, read_accept_cycle));
      end else if (longint'(first_count) > read_accept_cycle - core_release_cycle + clear_offset + 1) begin
        report_error($sformatf("COUNTER_CLEAR and a core reset at offset %0d: CYCLE_COUNT %0d at cycle %0d, release at %0d",
                               offset, first_count, read_accept_cycle, core_release_cycle));
      end
    end
    $display("RESET write of %s offered at cycle %0d, core reset at offset %0d, accepted at cycle %0d, release at cycle %0d",
             register_name(address), write_start, offset, write_accept_cycle, core_release_cycle);

    load_case("after_reset");
    start_engine(1'b0);
    wait_engine_done();
  endtask

  task automatic run_reset_min(input int seed);
    logic [31:0] data;
    int          offsets [10];
    longint      count_start;
    longint      count_offset;
    offsets = '{-4, -2, 0, 1, 2, 3, 4, 5, 6, 7};

    // no reset before the first one: the start state is whatever the simulator gives
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    repeat (4 + xorshift(32'(seed)) % 16) next_cycle();

    // core reset alone, at minimum length
    load_case("after_reset");
    lite_align();
    $display("RESET core reset alone, 8 cycles, at cycle %0d", cycle);
    core_reset(8);
    start_engine(1'b1);
    wait_engine_done();

    // AXI4-Lite reset alone, at minimum length
    lite_align();
    $display("RESET AXI4-Lite reset alone, 4 AXI4-Lite cycles, at cycle %0d", cycle);
    lite_rst_n <= 1'b0;
    repeat (4) next_lite_cycle();
    lite_rst_n <= 1'b1;
    expect_register(ADDRESS_CONTROL, 32'h0, "first read after the AXI4-Lite reset");
    expect_register(ADDRESS_PROFILE, 32'h0, "after the AXI4-Lite reset");
    expect_register(ADDRESS_ID, EXPECTED_ID, "after the AXI4-Lite reset");

    // both at minimum length, together
    load_case("after_reset");
    lite_align();
    $display("RESET both resets at minimum length at cycle %0d", cycle);
    lite_rst_n <= 1'b0;
    core_reset(8);
    lite_rst_n <= 1'b1;
    start_engine(1'b1);
    held_read_done = 1'b0;
    fork
      begin
        lite_read(ADDRESS_CONTROL, held_read_data);
        held_read_done = 1'b1;
      end
    join_none
    wait_engine_done();
    while (!held_read_done)
      next_cycle();
    if (held_read_data !== 32'h0)
      report_error($sformatf("CONTROL reads %h after both resets, expected 00000000", held_read_data));
    expect_register(ADDRESS_BIN_COUNT, 32'h0, "after both resets with counting off");
    expect_register(ADDRESS_CYCLE_COUNT, 32'h0, "after both resets with counting off");
    lite_read(ADDRESS_STATUS, data);
    if (data[7:0] !== 8'h00 || data[16] !== 1'b0)
      report_error($sformatf("STATUS reads %h after case after_reset, lanes and issue must be idle", data));

    // calibrate the read delay of CYCLE_COUNT against a clear with no reset
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    control_value = 1;
    count_start = write_accept_cycle;
    repeat (20) next_cycle();
    lite_read(ADDRESS_CYCLE_COUNT, data);
    count_offset = longint'(data) - (read_accept_cycle - count_start);
    lite_write(ADDRESS_COUNTER_CLEAR, 32'h1, 4'hF);
    lite_read(ADDRESS_CYCLE_COUNT, data);
    clear_offset = longint'(data) - (read_accept_cycle - write_accept_cycle);
    $display("RESET CYCLE_COUNT reads %0d cycles after a clear at cycle %0d by a read at cycle %0d", data,
             write_accept_cycle, read_accept_cycle);
    if (clear_offset < -4 || clear_offset > 4)
      report_error($sformatf("CYCLE_COUNT reads %0d, %0d cycles after COUNTER_CLEAR was accepted", data,
                             read_accept_cycle - write_accept_cycle));

    // Counting starts at the first core edge after the CONTROL write, and the clear acts at the first
    // core edge after its own write and loses that edge's count, so the same read delay gives one count fewer.
    $display("RESET CYCLE_COUNT minus the cycles since the write: %0d after CONTROL, %0d after COUNTER_CLEAR", count_offset,
             clear_offset);
    if (clear_offset != count_offset - 1)
      report_error($sformatf("CYCLE_COUNT minus the cycles since the write is %0d after COUNTER_CLEAR and %0d after CONTROL, expected one less after the clear",
                             clear_offset, count_offset));

    // core reset in each cycle of a write that crosses into the core
    foreach (offsets[i])
      reset_during_write(ADDRESS_CONTROL, offsets[i]);
    if (control_value == 0) begin
      lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
      control_value = 1;
    end
    foreach (offsets[i])
      reset_during_write(ADDRESS_COUNTER_CLEAR, offsets[i]);
  endtask

  // REGISTER RUN
  localparam logic [127:0] ONES = {128{1'b1}};

  // Streams of zeros keep the offset at 0, so every context bin is the MPS of its entry, every bypass
  // and terminate bin is 0, and no probability table is needed to predict the results.
  task automatic build_register_case();
    clear_case("registers");

    // stream: lanes 2 and 4 zeros, lane 7 one word (dropped below eight lanes), lane 5 ones (held back)
    add_beat(3'd2, 1'b0, 128'h0);
    add_beat(3'd4, 1'b0, 128'h0);
    add_beat(3'd2, 1'b0, 128'h0);
    add_beat(3'd7, 1'b1, ONES);
    add_beat(3'd4, 1'b1, 128'h0);
    add_beat(3'd2, 1'b1, 128'h0);
    add_beat(3'd5, 1'b1, ONES);

    // contexts: H.265 state 10 MPS 1 on lane 2, H.266 states at their maximum on lane 4
    add_op(operation(OP_CTX_WRITE, 8'h04, {12'h0, 8'd5, 32'h0000_004A}));
    add_op(operation(OP_CTX_WRITE, 8'h10, {12'h0, 8'd9, 32'h04FF_FFFF}));
    add_op(operation(OP_WIN_LOAD, 8'h04, {36'h0, 8'd5, 5'h0, 3'd3}));
    add_op(operation(OP_WIN_LOAD, 8'h10, {36'h0, 8'd9, 5'h0, 3'd3}));
    add_op(operation(OP_LANE_START, 8'h04, 52'h0));
    add_op(operation(OP_LANE_START, 8'h10, 52'h1));

    // decode
    add_op(operation(OP_CTX_RUN, 8'h14 | ABSENT_MASK, {44'h0, 1'b0, 3'd3, 4'd11}));
    add_result({16'h0, 16'h0, 16'h0, 16'h0FFF, 16'h0, 16'h0FFF, 16'h0, 16'h0});
    add_op(operation(OP_BYP_RUN, 8'h14, {48'h0, 4'd6}));
    add_result(128'h0);
    add_op(operation(OP_TERM, 8'h14, 52'h0));
    add_result(128'h0);
    add_op(operation(OP_CTX_RUN, 8'h04, {44'h0, 1'b0, 3'd3, 4'd15}));
    add_result({16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'hFFFF, 16'h0, 16'h0});

    // context reads: bound entry, unbound after CTX_WRITE, rebound by WIN_STORE
    add_op(operation(OP_CTX_READ, 8'h04, {12'h0, 8'd5, 32'h0}));
    add_response(32'h0000_0066);
    add_op(operation(OP_CTX_READ, 8'h10, {12'h0, 8'd9, 32'h0}));
    add_response(32'h04FF_FFFF);
    add_op(operation(OP_CTX_WRITE, 8'h10, {12'h0, 8'd9, 32'h0123_4567}));
    add_op(operation(OP_CTX_READ, 8'h10, {12'h0, 8'd9, 32'h0}));
    add_response(32'h0123_4567);
    add_op(operation(OP_WIN_STORE, 8'h04, {36'h0, 8'd7, 5'h0, 3'd3}));
    add_op(operation(OP_CTX_READ, 8'h04, {12'h0, 8'd7, 32'h0}));
    add_response(32'h0000_0066);
    add_op(operation(OP_CTX_READ, 8'h04, {12'h0, 8'd5, 32'h0}));
    add_response(32'h0000_004A);

    // operations that do nothing
    add_op(operation(OP_UNUSED, 8'hFF, 52'h0));
    add_op(operation(OP_NONE, 8'hFF, 52'h0));
    add_op(operation(OP_CTX_RUN, 8'h00, {44'h0, 1'b0, 3'd3, 4'd11}));
    add_op(operation(OP_SYNC, 8'h00, 52'h1234));
    add_op(operation(OP_CTX_RUN, ABSENT_MASK, {44'h0, 1'b0, 3'd3, 4'd11}));
    add_op(operation(OP_CTX_READ, 8'h80 & ABSENT_MASK, {12'h0, 8'd5, 32'h0}));
    add_op(operation(OP_SYNC, 8'h14, 52'hBEEF));
    add_response(32'h0000_BEEF);
  endtask

  // Lane 5 starts with an empty ring and five terminate bins behind it, which fills its queue and
  // stalls the issue unit. Its single word of ones gives offset 511, so every terminate bin is 1.
  task automatic add_stopped_lane();
    add_op(operation(OP_LANE_START, 8'h20, 52'h0));
    repeat (5) begin
      add_op(operation(OP_TERM, 8'h20, 52'h0));
      add_result(128'h1 << 80);
    end
    add_op(operation(OP_SYNC, 8'h24 | (8'h80 & ABSENT_MASK), 52'h0A0B));
    add_response(32'h0020_0A0B);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] kept_count;
    logic [11:0] unlisted [9];
    int          decode_ops;
    longint      control_on_cycle;
    longint      control_off_cycle;
    bit          same_edge_done;
    unlisted = '{12'h01C, 12'h040, 12'h044, 12'h07C, 12'h104, 12'h204, 12'h404, 12'h804, 12'hFFC};
    initial_reset();

    // reset values
    expect_register(ADDRESS_ID, EXPECTED_ID, "after reset");
    expect_register(ADDRESS_CONTROL, 32'h0, "after reset");
    expect_register(ADDRESS_PROFILE, 32'h0, "after reset");
    expect_register(ADDRESS_STATUS, 32'h0, "after reset");
    expect_register(ADDRESS_BIN_COUNT, 32'h0, "after reset");
    expect_register(ADDRESS_CYCLE_COUNT, 32'h0, "after reset");
    for (int lane = 0; lane < SLOTS; lane++)
      expect_register(ADDRESS_RING_LEVEL + 12'(4 * lane), 32'h0, "after reset");
    lite_read(ADDRESS_COUNTER_CLEAR, data);

    // read-only registers ignore writes
    lite_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF);
    lite_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF);
    lite_write(ADDRESS_BIN_COUNT, 32'hFFFF_FFFF, 4'hF);
    lite_write(ADDRESS_CYCLE_COUNT, 32'hFFFF_FFFF, 4'hF);
    for (int lane = 0; lane < SLOTS; lane++)
      lite_write(ADDRESS_RING_LEVEL + 12'(4 * lane), 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDRESS_ID, EXPECTED_ID, "after a write to a read-only register");
    expect_register(ADDRESS_STATUS, 32'h0, "after a write to a read-only register");
    expect_register(ADDRESS_BIN_COUNT, 32'h0, "after a write to a read-only register");
    expect_register(ADDRESS_CYCLE_COUNT, 32'h0, "after a write to a read-only register");
    for (int lane = 0; lane < SLOTS; lane++)
      expect_register(ADDRESS_RING_LEVEL + 12'(4 * lane), 32'h0, "after a write to a read-only register");

    // CONTROL and PROFILE, cfg_wstrb ignored
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    expect_register(ADDRESS_CONTROL, 32'h1, "after writing 1");
    lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
    expect_register(ADDRESS_CONTROL, 32'h0, "after writing 0");
    lite_write(ADDRESS_CONTROL, 32'h1, 4'h0);
    expect_register(ADDRESS_CONTROL, 32'h1, "after writing 1 with cfg_wstrb 0");
    lite_write(ADDRESS_CONTROL, 32'h0, 4'h2);
    expect_register(ADDRESS_CONTROL, 32'h0, "after writing 0 with cfg_wstrb 2");
    lite_write(ADDRESS_PROFILE, 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDRESS_PROFILE, 32'h0, "after writing all ones");

    // address and data apart, in both orders
    lite_write_apart(ADDRESS_CONTROL, 32'h1, 1'b1, 0);
    expect_register(ADDRESS_CONTROL, 32'h1, "after a write sent data first");
    lite_write_apart(ADDRESS_CONTROL, 32'h0, 1'b0, 0);
    expect_register(ADDRESS_CONTROL, 32'h0, "after a write sent address first");
    lite_write_apart(ADDRESS_CONTROL, 32'h1, 1'b1, 5);
    expect_register(ADDRESS_CONTROL, 32'h1, "after a write sent data five cycles ahead");
    lite_write_apart(ADDRESS_CONTROL, 32'h0, 1'b0, 5);
    expect_register(ADDRESS_CONTROL, 32'h0, "after a write sent address five cycles ahead");

    // unlisted addresses
    foreach (unlisted[i]) begin
      lite_write(unlisted[i], 32'hFFFF_FFFF, 4'hF);
      expect_register(unlisted[i], 32'h0, $sformatf("unlisted address 0x%03h after a write", unlisted[i]));
    end
    expect_register(ADDRESS_CONTROL, 32'h0, "after writes to unlisted addresses");
    expect_register(ADDRESS_PROFILE, 32'h0, "after writes to unlisted addresses");
    expect_register(ADDRESS_BIN_COUNT, 32'h0, "after writes to unlisted addresses");

    // ring levels with no lane started
    build_register_case();
    decode_ops = op_count;
    add_stopped_lane();
    stream_limit = 6;
    op_limit = 0;
    start_engine(1'b0);
    while (beats_sent < 6)
      poll_cycle();
    repeat (10) next_cycle();
    for (int lane = 0; lane < SLOTS; lane++)
      expect_register(ADDRESS_RING_LEVEL + 12'(4 * lane),
                      (lane == 2) ? 32'd3 : (lane == 4) ? 32'd2 : (lane == 7 && lane < LANES) ? 32'd1 : 32'd0,
                      "with words waiting and no lane started");
    expect_register(ADDRESS_STATUS, 32'h0, "with words waiting and no lane started");

    // decode with counting on, from counters cleared of the CONTROL writes above
    lite_write(ADDRESS_COUNTER_CLEAR, 32'h1, 4'hF);
    expect_register(ADDRESS_CYCLE_COUNT, 32'h0, "after COUNTER_CLEAR with counting off");
    lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
    control_on_cycle = write_accept_cycle;
    op_limit <= decode_ops;
    while (!(ops_sent == decode_ops && results_seen == 4 && responses_seen == 6))
      poll_cycle();
    repeat (8) next_cycle();
    expect_register(ADDRESS_STATUS, 32'h0, "after SYNC on lanes 2 and 4");

    // busy lane and stalled issue
    op_limit <= op_count;
    while (ops_sent < op_count)
      poll_cycle();
    repeat (12) next_cycle();
    expect_register(ADDRESS_STATUS, 32'h0001_0020, "with lane 5 waiting for data behind a full queue");
    stream_limit <= beat_count;
    wait_engine_done();
    expect_register(ADDRESS_STATUS, 32'h0000_2000, "after lane 5 stopped on a terminate bin");

    // counters
    lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
    control_off_cycle = write_accept_cycle;
    expect_register(ADDRESS_BIN_COUNT, 32'(context_bins), "after the register case");
    expect_cycle_count(control_off_cycle - control_on_cycle, "after the register case");
    lite_read(ADDRESS_CYCLE_COUNT, kept_count);
    repeat (20) next_cycle();
    expect_register(ADDRESS_CYCLE_COUNT, kept_count, "with counting off");
    lite_write(ADDRESS_COUNTER_CLEAR, 32'h2, 4'hF);
    repeat (4) next_cycle();
    expect_register(ADDRESS_CYCLE_COUNT, kept_count, "after COUNTER_CLEAR with bit 0 clear");
    expect_register(ADDRESS_BIN_COUNT, 32'(context_bins), "after COUNTER_CLEAR with bit 0 clear");
    lite_write(ADDRESS_COUNTER_CLEAR, 32'h1, 4'hF);
    repeat (4) next_cycle();
    expect_register(ADDRESS_CYCLE_COUNT, 32'h0, "after COUNTER_CLEAR");
    expect_register(ADDRESS_BIN_COUNT, 32'h0, "after COUNTER_CLEAR");

    // write and read of CONTROL accepted at one edge
    same_edge_done = 1'b0;
    for (int attempt = 0; attempt < 4 && !same_edge_done; attempt++) begin
      lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
      fork
        lite_write(ADDRESS_CONTROL, 32'h1, 4'hF);
        lite_read(ADDRESS_CONTROL, data);
      join
      if (write_accept_cycle == read_accept_cycle) begin
        same_edge_done = 1'b1;
        if (data !== 32'h0)
          report_error($sformatf("CONTROL read at the edge of a write of 1 returns %h, expected the old 00000000", data));
        expect_register(ADDRESS_CONTROL, 32'h1, "after a write and a read at one edge");
      end
    end
    if (!same_edge_done)
      report_error("a write and a read offered together were never accepted at one edge");
    lite_write(ADDRESS_CONTROL, 32'h0, 4'hF);
  endtask

  // BENCH STATE
  // Every test starts from idle ports and a cleared bench, the second test of a run as well.
  task automatic clear_bench();
    scan_en = 1'b0;
    scan_in = 16'h0;
    iss_valid = 1'b0;
    iss_data = 64'h0;
    rsp_ready = 1'b1;
    str_tvalid = 1'b0;
    str_tdata = 128'h0;
    str_tdest = 3'h0;
    str_tlast = 1'b0;
    res_ready = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 12'h0;
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'h0;
    cfg_wstrb = 4'h0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = 12'h0;
    cfg_rready = 1'b0;

    engine_on = 1'b0;
    beats_sent = 0;
    ops_sent = 0;
    results_seen = 0;
    responses_seen = 0;
    results_issued = 0;
    responses_issued = 0;
    stream_limit = MAX_BEATS;
    op_limit = MAX_OPS;
    for (int lane = 0; lane < SLOTS; lane++)
      lane_beats[lane] = 0;
    stream_stall_cycles = 0;
    stream_dma = 1'b0;
    dma_lane = 0;
    dma_left = 0;
    dma_done = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      decode_writes[bank] = 0;
      refill_stalls[bank] = 0;
    end
    result_stalls = 0;
    dma_wait_max = 0;
    last_transfer_cycle = 0;
    last_accept_cycle = -1000;
    last_result_cycle = 0;
    first_decode_cycle = -1;
    first_decode_time = 0.0;
    last_result_time = 0.0;
    context_bins = 0;
    latency_samples = 0;
    latency_worst = 0;
    issue_spacing = 0;
    issue_wait_idle = 1'b0;
    latency_phase = 1'b0;
    result_sink_mode = SINK_READY;
    response_sink_mode = SINK_READY;
    stream_gap = 0;
    issue_gap = 0;
    result_hold = 0;
    response_hold = 0;
    core_reset_low_edge = -1;
    core_reset_high_edge = -1;
    rst_n_sampled_high = 1'b1;
    issue_ready_seen = 1'b0;
    stream_ready_seen = 1'b0;
    lite_rst_n_sampled_low = 1'b0;
    lite_reset_seen = 1'b0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    core_release_cycle = 0;
    held_read_done = 1'b0;
    first_write_done = 1'b0;
    control_value = 0;
    clear_offset = 0;
    clear_case("none");
  endtask

  // TESTS
  task automatic run_test(input string test_name, input string case_name, input int seed);
    stream_random = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1);
    issue_random = xorshift(stream_random ^ 32'h5A5A_0F0F);
    result_random = xorshift(issue_random ^ 32'h3C3C_F0F0);
    response_random = xorshift(result_random ^ 32'h0123_4567);
    cycle_limit = cycle + ((test_name == "reset_min") ? 200000 : 100000);

    if (test_name == "reset_core" && gaps_pct == 0)
      gaps_pct = 30;
    if (test_name == "reset_lite" && backpressure_pct == 0)
      backpressure_pct = 40;
    $display("RUN test %s case %s seed %0d gaps %0d%% backpressure %0d%% period %0.3f ns", test_name, case_name, seed,
             gaps_pct, backpressure_pct, period_ns);

    if (test_name == "ops" || test_name == "random") begin
      if (backpressure_pct > 0) begin
        result_sink_mode = SINK_RANDOM;
        response_sink_mode = SINK_RANDOM;
      end
      run_case(case_name);
    end else if (test_name == "ring") begin
      if (case_name == "")
        case_name = "ring";
      run_ring(case_name);
    end else if (test_name == "latency") begin
      if (case_name == "")
        case_name = "latency";
      run_latency(case_name);
    end else if (test_name == "stopped") begin
      if (case_name == "")
        case_name = "stopped";
      run_stopped(case_name);
    end else if (test_name == "workload") begin
      if (case_name == "")
        case_name = "workload";
      run_workload(case_name);
    end else if (test_name == "four_start") begin
      run_four_start();
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_lite") begin
      result_sink_mode = SINK_RANDOM;
      response_sink_mode = SINK_RANDOM;
      run_reset_lite();
    end else if (test_name == "reset_min") begin
      run_reset_min(seed);
    end else if (test_name == "regs") begin
      run_registers();
    end else begin
      report_error($sformatf("unknown test %s", test_name));
    end
  endtask

  // MAIN
  // +then=TEST runs a second test after the first, with the same seed and its own defaults, so that two
  // tests can share one run of the sign-off bench.
  initial begin : main
    string test_name;
    string case_name;
    string next_name;
    int    seed;

    // idle ports, both resets asserted
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    lite_phase = 1'b0;
    errors = 0;
    results_checked = 0;
    responses_checked = 0;
    clear_bench();

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ops";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gaps=%d", gaps_pct))
      gaps_pct = 0;
    if (!$value$plusargs("backpressure=%d", backpressure_pct))
      backpressure_pct = 0;

    run_test(test_name, case_name, seed);
    if ($value$plusargs("then=%s", next_name)) begin
      clear_bench();
      gaps_pct = 0;
      backpressure_pct = 0;
      run_test(next_name, "", seed);
    end
    finish_bench();
  end

endmodule
