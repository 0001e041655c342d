// Reference model checks
module event_processor_model_tb;
  import event_processor_model_pkg::*;

  int errors;

  task automatic expect_value(string name, longint seen, longint expected);
    if (seen != expected) begin
      errors++;
      $display("BENCH FAIL %s: expected %0d, seen %0d", name, expected, seen);
    end
    else
      $display("%s: %0d", name, seen);
  endtask

  initial begin
    event_processor_model model;
    int hg[LANES];
    int lg[LANES];
    int status;
    longint unsigned data;
    longint unsigned expected_peak;
    bit corrupt;
    corrupt = $test$plusargs("corrupt");

    // check rounding of the low-gain product
    expect_value("scale 1 x 128", scale_low_gain(1, 128), 1);
    expect_value("scale -1 x 128", scale_low_gain(-1, 128), -1);
    expect_value("scale 1 x 127", scale_low_gain(1, 127), 0);
    expect_value("scale -1 x 127", scale_low_gain(-1, 127), 0);
    expect_value("scale 2047 x 4095", scale_low_gain(2047, 4095), 32744);
    expect_value("scale -2048 x 4095", scale_low_gain(-2048, 4095), -32760);
    expect_value("scale 3 x 384", scale_low_gain(3, 384), 5);

    // check the fraction at the review's cases
    expect_value("fraction 100 1000 99", fraction_of(100, 1000, 99), 0);
    expect_value("fraction 301 340 300", fraction_of(301, 340, 300), -1);
    expect_value("fraction 300 340 301", fraction_of(300, 340, 301), 1);
    expect_value("fraction 1000 1001 0", fraction_of(1000, 1001, 0), -127);
    expect_value("fraction 0 1001 1000", fraction_of(0, 1001, 1000), 127);

    // check the bank fold
    expect_value("bank of 1", bank_of(1), 1);
    expect_value("bank of 8", bank_of(8), 1);
    expect_value("bank of 62", bank_of(62), 1);
    expect_value("bank of 65", bank_of(65), 0);
    expect_value("bank of 4095", bank_of(4095), 0);
    expect_value("bank of 8191", bank_of(8191), 0);

    // check saturation
    expect_value("sat16 40000", sat16(40000), 32767);
    expect_value("sat16 -40000", sat16(-40000), -32768);
    expect_value("sat32 high", sat32(64'sd2147483647 + 5), 2147483647);
    expect_value("sat32 low", sat32(-64'sd2147483648 - 5), -64'sd2147483648);

    // check registers
    model = new();
    model.write('h05, 5, status, data);
    expect_value("PREWINDOW 5 status", status, STATUS_RANGE);
    expect_value("PREWINDOW 5 data", data, 6);
    model.write('h01, 'h51, status, data);
    expect_value("MODE w 5 status", status, STATUS_RANGE);
    model.write('h00, 1, status, data);
    expect_value("ID write status", status, STATUS_READ_ONLY);
    expect_value("ID write data", data, 'h4550_0001);
    model.read('h1C, status, data);
    expect_value("unknown read status", status, STATUS_UNKNOWN);
    model.write('h06, 50, status, data);
    expect_value("THRESHOLD 50 data", data, 50);

    // check the pending and active settings
    expect_value("threshold before the commit", model.active.threshold, 32767);
    model.read('h07, status, data);
    expect_value("STATE bit 3 after a write", data[3], 1);
    model.write('h05, 11, status, data);
    model.write('h08, 'hFFFE, status, data);
    model.read('h07, status, data);
    expect_value("STATE bit 3 after a refused write and bit 0 low", data[3], 1);
    expect_value("threshold after bit 0 low", model.active.threshold, 32767);
    model.write('h08, corrupt ? 2 : 1, status, data);
    expect_value("COMMIT write status", status, STATUS_DONE);
    expect_value("COMMIT write data", data, 0);
    expect_value("threshold after the commit", model.active.threshold, 50);
    model.read('h07, status, data);
    expect_value("STATE bit 3 after the commit", data[3], 0);
    model.read('h08, status, data);
    expect_value("COMMIT read status", status, STATUS_DONE);
    expect_value("COMMIT read data", data, 0);

    // check the review's window at i = 10 in peak-list mode
    for (int word = 0; word < 12; word++) begin
      for (int k = 0; k < LANES; k++) begin
        hg[k] = 0;
        lg[k] = 0;
      end
      if (word == 4) begin
        hg[9] = 100;
        hg[10] = 1000;
        hg[11] = corrupt ? 98 : 99;
      end
      model.push_word(hg, lg, word == 4);
    end
    expected_peak = {28'd2560, 20'd1199, 16'd0};
    expect_value("peaks", model.peaks.size(), 1);
    if (model.peaks.size() > 0)
      expect_value("peak word", model.peaks[0], expected_peak);

    // check the buffer head with three words of eight apexes
    model = new();
    model.write('h06, 50, status, data);
    model.write('h08, 1, status, data);
    for (int word = 0; word < 12; word++) begin
      for (int k = 0; k < LANES; k++) begin
        hg[k] = (word >= 5 && word <= (corrupt ? 8 : 7) && k % 2 == 1) ? 500 : 0;
        lg[k] = 0;
      end
      model.push_word(hg, lg, word == 4);
    end
    expect_value("head peaks", model.peaks.size(), 20);
    expect_value("head drops", model.register_count[COUNT_PEAK_DROPS], 4);

    // check the 2n + 14 bound, and one word over it
    for (int extra = 0; extra < 2; extra++) begin
      model = new();
      model.write('h06, 50, status, data);
      model.write('h08, 1, status, data);
      for (int word = 0; word < 40; word++) begin
        int apexes;
        apexes = word < 5 || word > 36 ? 0 : (word < 7 ? 8 : (word == 7 ? 4 + extra : 2));
        for (int k = 0; k < LANES; k++) begin
          hg[k] = (k % 2 == 1 && k / 2 < apexes) ? 500 : 0;
          lg[k] = 0;
        end
        model.push_word(hg, lg, word == 4);
      end
      expect_value($sformatf("bound drops, %0d over", extra), model.register_count[COUNT_PEAK_DROPS], extra);
      if (extra == 1 && model.peaks_refused.size() == 1)
        expect_value("bound drop position", model.peaks_refused[0], {28'(256 * (3 * LANES + 9)), 20'd1000, 16'd0});
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
