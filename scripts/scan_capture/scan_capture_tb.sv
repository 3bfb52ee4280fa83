// =============================================================================
// scan_capture_tb.sv : capture patterns through the chains of the netlist
// =============================================================================

`timescale 1ns / 10ps

module scan_capture_tb;

  localparam real PERIOD_NS       = 40.0;
  localparam int  RANDOM_PATTERNS = 3;
  localparam int  ALL_PATTERNS    = RANDOM_PATTERNS + 2;
  localparam int  REPORTED        = 10;

  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        dut_clock;
  logic        dut_scan_en;
  logic        reference_clock;
  logic        reference_scan_en;
  logic [31:0] random_state;

  // Inputs of both copies
  logic [23:0] sample_tdata;
  logic        sample_tvalid;
  logic [31:0] frame_time;
  logic        report_tready;
  logic [13:0] awaddr;
  logic        awvalid;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        bready;
  logic [13:0] araddr;
  logic        arvalid;
  logic        rready;

  function automatic logic [31:0] random_step();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random_word();
    return {random_step(), random_step()};
  endfunction

  function automatic int unknown_bits(input logic [63:0] word);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (word[bit_index] !== 1'b0 && word[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  `include "flop_tables.svh"

  logic [FLOPS-1:0] pattern;
  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] expected;
  logic [FLOPS-1:0] unloaded;
  int               chain_of    [FLOPS];
  int               position_of [FLOPS];
  int               first_flop  [CHAINS];

  `include "flop_access.svh"

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------
  // Reset ports are held inactive, which test_mode passes to every reset.
  `define SHARED_PORTS \
    .rst_n                (1'b1), \
    .axil_rst_n           (1'b1), \
    .s_axis_sample_tdata  (sample_tdata), \
    .s_axis_sample_tvalid (sample_tvalid), \
    .s_axis_sample_tready (), \
    .frame_time           (frame_time), \
    .m_axis_report_tdata  (), \
    .m_axis_report_tvalid (), \
    .m_axis_report_tready (report_tready), \
    .s_axil_awaddr        (awaddr), \
    .s_axil_awvalid       (awvalid), \
    .s_axil_awready       (), \
    .s_axil_wdata         (wdata), \
    .s_axil_wstrb         (wstrb), \
    .s_axil_wvalid        (wvalid), \
    .s_axil_wready        (), \
    .s_axil_bresp         (), \
    .s_axil_bvalid        (), \
    .s_axil_bready        (bready), \
    .s_axil_araddr        (araddr), \
    .s_axil_arvalid       (arvalid), \
    .s_axil_arready       (), \
    .s_axil_rdata         (), \
    .s_axil_rresp         (), \
    .s_axil_rvalid        (), \
    .s_axil_rready        (rready), \
    .test_mode            (1'b1)

  chevrotain dut (
    `SHARED_PORTS,
    .clk                  (dut_clock),
    .axil_clk             (dut_clock),
    .scan_en              (dut_scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  chevrotain_reference reference (
    `SHARED_PORTS,
    .clk                  (reference_clock),
    .axil_clk             (reference_clock),
    .scan_en              (reference_scan_en),
    .scan_in              (8'd0),
    .scan_out             ()
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  function automatic string pattern_name(input int number);
    if (number < RANDOM_PATTERNS) begin
      return $sformatf("random %0d", number);
    end
    return (number == RANDOM_PATTERNS) ? "zeros" : "ones";
  endfunction

  task automatic make_pattern(input int number);
    random_state = 32'h9E37_79B9 ^ ((number + 1) * 32'h0101_0101);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (number < RANDOM_PATTERNS) begin
        pattern[flop] = random_step() >> 7;
      end else begin
        pattern[flop] = (number != RANDOM_PATTERNS);
      end
    end
  endtask

  // Inputs change with clocks low, after the last shift of a load.
  task automatic apply_inputs(input int number);
    logic [191:0] bits;
    if (number < RANDOM_PATTERNS) begin
      for (int word = 0; word < 6; word++) begin
        bits[32*word +: 32] = random_step();
      end
    end else begin
      bits = (number == RANDOM_PATTERNS) ? '0 : '1;
    end
    {sample_tdata, sample_tvalid, frame_time, report_tready, awaddr, awvalid, wdata, wstrb,
     wvalid, bready, araddr, arvalid, rready} = bits[126:0];
  endtask

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  int loaded_wrong;
  int memory_unknown;
  int changed;
  int unknown;

  task automatic capture(input int number);
    int wrong;

    apply_inputs(number);

    // Pattern as loaded through the chains
    read_loaded();
    wrong = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (loaded[flop] !== pattern[flop]) begin
        if (wrong < REPORTED) begin
          $display("load %s: %s (chain %0d, position %0d) holds %b, pattern bit %b",
                   pattern_name(number), flop_name[flop], chain_of[flop], position_of[flop],
                   loaded[flop], pattern[flop]);
        end
        wrong++;
      end
    end
    loaded_wrong += wrong;

    // The reference takes the pattern on an edge with scan_en high, so that
    // every clock gate passes it, and then the SRAM read data of the loaded
    // copy before its capture edge.
    reference_scan_en = 1'b1;
    force_reference();
    #(PERIOD_NS / 4) reference_clock = 1'b1;
    #(PERIOD_NS / 4) release_reference();
    #(PERIOD_NS / 2) reference_clock = 1'b0;
    reference_scan_en = 1'b0;
    copy_read_data(memory_unknown);
    #(PERIOD_NS / 2) reference_clock = 1'b1;
    #(PERIOD_NS / 4) read_reference();
    #(PERIOD_NS / 4) reference_clock = 1'b0;
    changed = 0;
    unknown = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (expected[flop] !== 1'b0 && expected[flop] !== 1'b1) begin
        unknown++;
      end
      if (expected[flop] !== pattern[flop]) begin
        changed++;
      end
    end

    // Capture edge of the loaded copy, scan_en low 20 ns on either side
    dut_scan_en = 1'b0;
    #(PERIOD_NS / 2) dut_clock = 1'b1;
    #(PERIOD_NS / 2) dut_clock = 1'b0;
    dut_scan_en = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  int mismatches;

  task automatic compare(input int number);
    int wrong;

    wrong = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (unloaded[flop] !== expected[flop] || (expected[flop] !== 1'b0 && expected[flop] !== 1'b1)) begin
        if (wrong < REPORTED) begin
          $display("capture %s: %s (chain %0d, position %0d) unloaded %b, expected %b",
                   pattern_name(number), flop_name[flop], chain_of[flop], position_of[flop],
                   unloaded[flop], expected[flop]);
        end
        wrong++;
      end
    end
    mismatches += wrong;
    $display("%s pattern %s: %0d flip-flops, %0d mismatches, %0d changed by capture, %0d unknown in the reference, %0d unknown SRAM read bits",
             (wrong == 0) ? "PASS" : "FAIL", pattern_name(number), FLOPS, wrong, changed, unknown,
             memory_unknown);
  endtask

  // ---------------------------------------------------------------------------
  // Load, capture and unload
  // ---------------------------------------------------------------------------
  // Before shift k of a load, scan_in carries the bit of position
  // longest - k, counted from scan_in. The unload that goes with it sees the
  // flip-flop at position length - k on scan_out.
  initial begin
    int patterns;
    int longest;
    int position;
    int flop;

    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = ALL_PATTERNS;
    end
    if (patterns < 1 || patterns > ALL_PATTERNS) begin
      $display("ERROR %0d patterns asked for, 1 to %0d exist", patterns, ALL_PATTERNS);
      $finish;
    end
    describe_chains();
    longest = 0;
    flop    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_flop[chain] = flop;
      for (int place = 0; place < length[chain]; place++) begin
        chain_of[flop]    = chain;
        position_of[flop] = place;
        flop++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    scan_in           = '0;
    dut_clock         = 1'b0;
    dut_scan_en       = 1'b1;
    reference_clock   = 1'b0;
    reference_scan_en = 1'b1;
    loaded_wrong      = 0;
    mismatches        = 0;
    random_state      = 32'h5EED_0001;
    apply_inputs(ALL_PATTERNS);

    #(PERIOD_NS / 2);
    for (int number = 0; number <= patterns; number++) begin
      if (number < patterns) begin
        make_pattern(number);
      end
      for (int k = 1; k <= longest; k++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (number > 0 && k <= length[chain]) begin
            unloaded[first_flop[chain] + length[chain] - k] = scan_out[chain];
          end
          position = longest - k;
          scan_in[chain] = (number < patterns && position < length[chain])
                           ? pattern[first_flop[chain] + position] : 1'b0;
        end
        #(PERIOD_NS / 2) dut_clock = 1'b1;
        #(PERIOD_NS / 2) dut_clock = 1'b0;
      end
      if (number > 0) begin
        compare(number - 1);
      end
      // The first load starts from unknown flip-flops and writes unknown
      // words into the SRAMs. Their contents and read data are set once the
      // chains hold the first pattern, so that both copies capture known SRAM
      // read data. The SRAMs are on no chain and are not judged.
      if (number == 0) begin
        fill_memories();
      end
      if (number < patterns) begin
        capture(number);
      end
    end

    $display("%s load: %0d flip-flops differ from their pattern bit before capture",
             (loaded_wrong == 0) ? "PASS" : "FAIL", loaded_wrong);
    $display("CAPTURE %0d flip-flops, %0d patterns, %0d mismatches", FLOPS, patterns, mismatches);
    $finish;
  end

endmodule
