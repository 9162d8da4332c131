// FP32 to D16 converter against the reference model's vectors
`timescale 1ns/1ps
module convert_harness;

  localparam real PERIOD_NS = 1.0;
  localparam int SHOWN_ERRORS = 20;

  logic        clk = 1'b0;
  logic [31:0] value = '0;
  logic        load = 1'b0;
  wire  [15:0] d16;

  smu_d16_convert dut (
    .clk   (clk),
    .value (value),
    .load  (load),
    .d16   (d16)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  string       path;
  int          fd;
  string       line;
  int          line_number = 0;
  int          fields;
  logic [31:0] bits;
  logic [15:0] expected;
  int          vectors = 0;
  int          failed = 0;
  int          errors = 0;
  bit          vector_failed;

  task automatic compare(string when);
    if (d16 !== expected) begin
      vector_failed = 1'b1;
      errors++;
      if (errors <= SHOWN_ERRORS)
        $error("%s line %0d: %08h %s gives %04h, expected %04h", path, line_number, bits, when, d16, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/d16_convert.vec";
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "vector file %s cannot be opened", path);

    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r")
        continue;
      fields = $sscanf(line, "%h %h", bits, expected);
      if (fields != 2) begin
        vectors++;
        failed++;
        $error("%s line %0d: malformed vector", path, line_number);
        continue;
      end

      // one cycle from load to d16
      vector_failed = 1'b0;
      @(negedge clk);
      value = bits;
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      value = ~bits;
      compare("loaded");
      vectors++;

      // The next cycle offers another operand with load low, so the result must hold.
      @(negedge clk);
      compare("held");
      if (vector_failed)
        failed++;
    end
    $fclose(fd);

    if (vectors == 0)
      $error("no vectors in %s", path);
    else if (failed != 0)
      $error("CONVERT FAIL: %0d of %0d vectors from %s", failed, vectors, path);
    else begin
      $display("%0d vectors from %s, each loaded and held", vectors, path);
      $display("CONVERT PASS");
    end
    $finish;
  end

endmodule
