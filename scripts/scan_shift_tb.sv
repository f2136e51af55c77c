// Scan shift through every chain of the mstb netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 50.0;

  logic         clock = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // Every clock port gets the same 20 MHz clock, since no chain mixes clocks.
  always #(PERIOD / 2) clock = ~clock;

  mstb u_mstb (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .rx_clk0         (clock),
    .rx_rst0_n       (1'b1),
    .lane0_data      (32'd0),
    .lane0_k         (4'd0),
    .lane0_valid     (1'b0),
    .rx_clk1         (clock),
    .rx_rst1_n       (1'b1),
    .lane1_data      (32'd0),
    .lane1_k         (4'd0),
    .lane1_valid     (1'b0),
    .rx_clk2         (clock),
    .rx_rst2_n       (1'b1),
    .lane2_data      (32'd0),
    .lane2_k         (4'd0),
    .lane2_valid     (1'b0),
    .rx_clk3         (clock),
    .rx_rst3_n       (1'b1),
    .lane3_data      (32'd0),
    .lane3_k         (4'd0),
    .lane3_valid     (1'b0),
    .port0_data      (),
    .port0_k         (),
    .port0_chunk_end (),
    .port0_mtp_start (),
    .port0_valid     (),
    .port0_ready     (1'b0),
    .port1_data      (),
    .port1_k         (),
    .port1_chunk_end (),
    .port1_mtp_start (),
    .port1_valid     (),
    .port1_ready     (1'b0),
    .osd_in          (257'd0),
    .osd_out         (),
    .pclk            (clock),
    .presetn         (1'b1),
    .apb_addr        (12'd0),
    .apb_sel         (1'b0),
    .apb_enable      (1'b0),
    .apb_write       (1'b0),
    .apb_wdata       (32'd0),
    .apb_rdata       (),
    .apb_ready       (),
    .apb_slverr      (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // one maximal-length 16-bit LFSR per chain, seeded apart
  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int          length [CHAINS];
  int          errors [CHAINS];
  int          checked [CHAINS];
  logic [15:0] driven [CHAINS];
  logic [15:0] expected [CHAINS];
  int          longest;
  int          failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL scan chain %0d: no length given", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      driven[chain] = 16'hACE1 ^ (16'h1111 * chain);
      expected[chain] = driven[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // A bit goes in after the falling edge and is read back after the
    // falling edge, so a chain that starts with falling-edge flops still
    // delivers it exactly its length of cycles later.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      @(posedge clock);
      #(PERIOD * 0.6);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[chain][0]) begin
            if (errors[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected[chain][0]);
            end
            errors[chain]++;
          end
          expected[chain] = step(expected[chain]);
        end
      end
      #(PERIOD * 0.15);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = driven[chain][0];
        driven[chain] = step(driven[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == length[chain]) begin
        $display("PASS scan chain %0d: %0d bits through %0d flops", chain, checked[chain], length[chain]);
      end else begin
        $display("FAIL scan chain %0d: %0d of %0d bits wrong through %0d flops", chain, errors[chain],
                 checked[chain], length[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d scan chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
