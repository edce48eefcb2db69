// Scan shift through every chain of the die

`timescale 1ns/1ps

module bb_scan_shift_hub_tb #(
  parameter int EXTRA = 200
);

  localparam int CHAINS = 20;
  localparam int BANKS = 8;
  localparam int WORDS = 2048;

  logic              core_clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic [7:0]        rx_fclk = '0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                expected [CHAINS];
  bit                invert [CHAINS];
  int                cycles = 0;
  bit                pattern [];
  bit                seen [];
  logic [38:0]       words [BANKS][WORDS];
  int                failures = 0;

  // Hold both resets released and leave the other inputs open
  bb_hub dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .apb_clk    (apb_clk),
    .apb_rst_n  (1'b1),
    .rx_fclk    (rx_fclk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift every chain at 100 MHz, all clocks in phase
  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;
  always #5 rx_fclk = ~rx_fclk;

  // Bank arrays of the model, by their names in the netlist
  function automatic logic [38:0] bank_word(int bank, int address);
    case (bank)
      0: return dut.\u_bank0/u_ram .memory[address];
      1: return dut.\u_bank1/u_ram .memory[address];
      2: return dut.\u_bank2/u_ram .memory[address];
      3: return dut.\u_bank3/u_ram .memory[address];
      4: return dut.\u_bank4/u_ram .memory[address];
      5: return dut.\u_bank5/u_ram .memory[address];
      6: return dut.\u_bank6/u_ram .memory[address];
      default: return dut.\u_bank7/u_ram .memory[address];
    endcase
  endfunction

  task automatic write_bank_word(int bank, int address, logic [38:0] word);
    case (bank)
      0: dut.\u_bank0/u_ram .memory[address] = word;
      1: dut.\u_bank1/u_ram .memory[address] = word;
      2: dut.\u_bank2/u_ram .memory[address] = word;
      3: dut.\u_bank3/u_ram .memory[address] = word;
      4: dut.\u_bank4/u_ram .memory[address] = word;
      5: dut.\u_bank5/u_ram .memory[address] = word;
      6: dut.\u_bank6/u_ram .memory[address] = word;
      default: dut.\u_bank7/u_ram .memory[address] = word;
    endcase
  endtask

  // Place of a chain's bit in the flat arrays. Dynamic arrays inside an
  // unpacked array stay empty after new[] in Verilator 5.046, so each record
  // is one flat array.
  function automatic int slot(int chain, int cycle);
    return chain * cycles + cycle;
  endfunction

  // Offset at which the chain's output repeats its input, or -1
  function automatic int find_offset(int chain, bit polarity);
    for (int offset = 0; offset < cycles - EXTRA / 2; offset++) begin
      bit match = 1'b1;
      for (int cycle = offset; cycle < cycles; cycle++) begin
        if (seen[slot(chain, cycle)] != (pattern[slot(chain, cycle - offset)] ^ polarity)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return offset;
    end
    return -1;
  endfunction

  // Report a miss and go on, because an error would stop the run at the first chain
  task automatic judge(int chain);
    int offset;
    int other;
    string polarity;
    offset = find_offset(chain, invert[chain]);
    other = find_offset(chain, !invert[chain]);
    polarity = invert[chain] ? "inverted" : "not inverted";
    if (offset < 0) polarity = "no match";
    $display("scan_shift: chain %0d out after %0d cycles, %s; expected %0d cycles",
             chain, offset, polarity, expected[chain]);
    if (offset != expected[chain]) begin
      failures++;
      $display("scan_shift: FAIL chain %0d gives the pattern after %0d cycles (%0d with the other polarity), not %0d",
               chain, offset, other, expected[chain]);
    end
  endtask

  initial begin
    // Take each chain's length and polarity from the command line
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("cycles_%0d=%%d", chain), expected[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "scan_shift: no length or polarity given for chain %0d", chain);
      end
      invert[chain] = value != 0;
      if (expected[chain] + EXTRA > cycles) cycles = expected[chain] + EXTRA;
    end

    // Fill every bank with known words before the first edge
    foreach (words[bank, address]) begin
      words[bank][address] = {7'($urandom), 32'($urandom)};
      write_bank_word(bank, address, words[bank][address]);
    end
    foreach (words[bank, address]) begin
      if (bank_word(bank, address) !== words[bank][address]) begin
        $fatal(1, "scan_shift: bank %0d does not keep the word written at %0d", bank, address);
      end
    end
    $display("scan_shift: %0d words written into %0d banks and read back", BANKS * WORDS, BANKS);

    $display("scan_shift: %0d cycles of random bits into %0d chains", cycles, CHAINS);
    pattern = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    foreach (pattern[index]) pattern[index] = bit'($urandom);

    // Drive each bit after a rising edge and sample just before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[slot(chain, cycle)];
      #6.5;
      for (int chain = 0; chain < CHAINS; chain++) seen[slot(chain, cycle)] = scan_out[chain];
      if (cycle % 2000 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) judge(chain);

    // Compare every bank word with what was written
    for (int bank = 0; bank < BANKS; bank++) begin
      automatic int changed = 0;
      for (int address = 0; address < WORDS; address++) begin
        if (bank_word(bank, address) !== words[bank][address]) changed++;
      end
      $display("scan_shift: bank %0d, %0d of %0d words changed", bank, changed, WORDS);
      if (changed != 0) begin
        failures++;
        $display("scan_shift: FAIL shifting changed %0d words of bank %0d", changed, bank);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
