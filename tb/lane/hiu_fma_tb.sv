// Unit testbench of hiu_fma against the model's vectors

module hiu_fma_tb;


  localparam int LATENCY = 5;
  localparam int SHOWN = 10;

  logic        clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        negate_product;
  logic        negate_addend;
  logic [31:0] result;

  hiu_fma dut (
    .clk            (clk),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .result         (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Vectors: a b c negate_product negate_addend expected, in hex
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic        vector_negate_product [$];
  logic        vector_negate_addend [$];
  logic [31:0] vector_expected [$];

  string path;
  int    unparsed;

  task automatic read_vectors();
    int    file;
    int    fields;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] flag_product;
    logic [31:0] flag_addend;
    logic [31:0] expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", a, b, c, flag_product, flag_addend, expected);
      if (fields != 6 || flag_product > 1 || flag_addend > 1) begin
        unparsed++;
        if (unparsed <= SHOWN) begin
          $display("unparsed line: %s", line);
        end
        continue;
      end
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_c.push_back(c);
      vector_negate_product.push_back(flag_product[0]);
      vector_negate_addend.push_back(flag_addend[0]);
      vector_expected.push_back(expected);
    end
    $fclose(file);
  endtask

  // One operation a cycle, each result checked five cycles later
  int count;
  int checked;
  int mismatches;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.hex";
    end
    unparsed = 0;
    read_vectors();
    count = vector_a.size();
    checked = 0;
    mismatches = 0;

    operand_a = 32'd0;
    operand_b = 32'd0;
    operand_c = 32'd0;
    negate_product = 1'b0;
    negate_addend = 1'b0;

    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;

        index = cycle - LATENCY;
        checked++;
        if (result !== vector_expected[index]) begin
          mismatches++;
          if (mismatches <= SHOWN) begin
            $display("mismatch %0d: %08h %08h %08h %0d %0d expected %08h got %08h", index,
                     vector_a[index], vector_b[index], vector_c[index], vector_negate_product[index],
                     vector_negate_addend[index], vector_expected[index], result);
          end
        end
      end
      if (cycle < count) begin
        operand_a = vector_a[cycle];
        operand_b = vector_b[cycle];
        operand_c = vector_c[cycle];
        negate_product = vector_negate_product[cycle];
        negate_addend = vector_negate_addend[cycle];
      end else begin
        operand_a = 32'd0;
        operand_b = 32'd0;
        operand_c = 32'd0;
        negate_product = 1'b0;
        negate_addend = 1'b0;
      end
    end

    $display("vectors %0d checked %0d mismatches %0d unparsed %0d", count, checked, mismatches, unparsed);
    if (count > 0 && checked == count && mismatches == 0 && unparsed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
