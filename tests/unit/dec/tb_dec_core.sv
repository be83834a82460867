// Unit testbench of pgd_dec_core against the model's vectors

module tb_dec_core #(
  parameter int LANES = 64
);

  localparam int COLUMNS = 52;
  localparam int WORDS_PER_CASE = 1 + COLUMNS + 10 + COLUMNS;
  localparam int MAX_CASES = 32;
  localparam int HD_LATENCY = 5;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [6:0]         zc = 7'd2;
  logic [2:0]         ils = 3'd0;
  logic [3:0]         max_iter = 4'd1;
  logic               load_ce = 1'b0;
  logic               load_we = 1'b0;
  logic [5:0]         load_col = 6'd0;
  logic [LANES*8-1:0] load_wdata = '0;
  logic [LANES*8-1:0] load_rdata;
  logic               start = 1'b0;
  logic               busy;
  logic               done;
  logic [3:0]         iterations;
  logic               parity_ok;
  logic [15:0]        iteration_cycles;
  logic               hd_req = 1'b0;
  logic [3:0]         hd_col = 4'd0;
  logic               hd_valid;
  logic [LANES-1:0]   hd_bits;

  always #0.4705 clk = ~clk;

  pgd_dec_core #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .zc              (zc),
    .ils             (ils),
    .max_iter        (max_iter),
    .load_ce         (load_ce),
    .load_we         (load_we),
    .load_col        (load_col),
    .load_wdata      (load_wdata),
    .load_rdata      (load_rdata),
    .start           (start),
    .busy            (busy),
    .done            (done),
    .iterations      (iterations),
    .parity_ok       (parity_ok),
    .iteration_cycles(iteration_cycles),
    .hd_req          (hd_req),
    .hd_col          (hd_col),
    .hd_valid        (hd_valid),
    .hd_bits         (hd_bits)
  );

  logic [511:0] vectors [1 + MAX_CASES * WORDS_PER_CASE];
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // done is a single pulse and busy drops with it
  int done_count = 0;

  always @(posedge clk) begin
    if (!rst && done) begin
      done_count <= done_count + 1;
      if (busy) begin
        $display("ERROR busy still high with done");
        errors++;
      end
    end
  end

  // decision trace for comparison with the model's schedule
  int trace_file = 0;
  int trace_start = 0;

  always @(posedge clk) begin
    if (trace_file != 0 && dut.running) begin
      if (dut.u_sequencer.read_issue) begin
        $fdisplay(trace_file, "%0d app_read %0d", cycle - trace_start, dut.app_address);
      end
      if (dut.app_write_issue) begin
        $fdisplay(trace_file, "%0d app_write %0d", cycle - trace_start, dut.app_address);
      end
      if (dut.cn_read_issue) begin
        $fdisplay(trace_file, "%0d cn_read", cycle - trace_start);
      end
      if (dut.cn_write_issue) begin
        $fdisplay(trace_file, "%0d cn_write", cycle - trace_start);
      end
    end
  end

  // APP read to write-back bound at the APP wrappers' pins. Accesses of a decode are split
  // into layers by the layer degrees of the base graph, in read order and in write order, and
  // a layer's first write-back must come at most APP_BOUND port cycles after its last read.
  localparam int LAYERS = 42;
  localparam int EDGES = 197;
  localparam int APP_BOUND = 8;

  logic [7:0] layer_degree [LAYERS];
  bit         decoding = 1'b0;
  int         read_layer = 0;
  int         read_in_layer = 0;
  int         write_layer = 0;
  int         write_in_layer = 0;
  int         reads_seen = 0;
  int         writes_seen = 0;
  logic [51:0] read_columns = '0;
  logic [51:0] write_columns = '0;
  int         finished_reads [$];
  logic [51:0] finished_columns [$];
  int         app_distance_max = 0;
  int         app_layers_checked = 0;

  always @(posedge clk) begin
    logic app_ce;
    logic app_we;
    logic [5:0] app_addr;
    app_ce = dut.u_app_mem.u_app0.ce;
    app_we = dut.u_app_mem.u_app0.we;
    app_addr = dut.u_app_mem.u_app0.addr;
    if ({dut.u_app_mem.u_app1.ce, dut.u_app_mem.u_app1.we, dut.u_app_mem.u_app1.addr} !== {app_ce, app_we, app_addr}) begin
      $display("ERROR APP macros accessed apart at cycle %0d", cycle);
      errors++;
    end
    if (rst) begin
      decoding <= 1'b0;
    end else if (decoding && app_ce === 1'b1 && app_we === 1'b0) begin
      reads_seen++;
      read_columns[app_addr] = 1'b1;
      read_in_layer++;
      if (read_in_layer == int'(layer_degree[read_layer])) begin
        finished_reads.push_back(cycle);
        finished_columns.push_back(read_columns);
        read_columns = '0;
        read_in_layer = 0;
        read_layer = (read_layer + 1) % LAYERS;
      end
    end else if (decoding && app_ce === 1'b1 && app_we === 1'b1) begin
      writes_seen++;
      if (write_in_layer == 0) begin
        if (finished_reads.size() == 0) begin
          $display("ERROR APP write-back of layer %0d at cycle %0d before the layer's last read", write_layer, cycle);
          errors++;
        end else begin
          int distance;
          distance = cycle - finished_reads.pop_front();
          if (distance > app_distance_max) begin
            app_distance_max = distance;
          end
          if (distance > APP_BOUND) begin
            $display("ERROR APP write-back of layer %0d at cycle %0d, %0d cycles after its last read (bound %0d)",
                     write_layer, cycle, distance, APP_BOUND);
            errors++;
          end
          app_layers_checked++;
        end
      end
      write_columns[app_addr] = 1'b1;
      write_in_layer++;
      if (write_in_layer == int'(layer_degree[write_layer])) begin
        if (finished_columns.size() == 0 || finished_columns.pop_front() != write_columns) begin
          $display("ERROR APP write-back of layer %0d at cycle %0d wrote other columns than it read", write_layer, cycle);
          errors++;
        end
        write_columns = '0;
        write_in_layer = 0;
        write_layer = (write_layer + 1) % LAYERS;
      end
    end else if (!decoding && app_ce === 1'b1 && app_we === 1'b1 && !(load_ce && load_we)) begin
      $display("ERROR APP write at cycle %0d outside a decode and not from the load port", cycle);
      errors++;
    end

    // A decode runs from the cycle after start to done, and every read has its write-back by then.
    if (!rst && decoding && done) begin
      decoding <= 1'b0;
      if (reads_seen != writes_seen || reads_seen % EDGES != 0 || reads_seen / EDGES != int'(iterations)
          || finished_reads.size() != 0) begin
        $display("ERROR APP accesses of the decode: %0d reads, %0d write-backs, %0d iterations", reads_seen,
                 writes_seen, iterations);
        errors++;
      end
    end
    if (!rst && start) begin
      decoding <= 1'b1;
      read_layer = 0;
      read_in_layer = 0;
      write_layer = 0;
      write_in_layer = 0;
      reads_seen = 0;
      writes_seen = 0;
      read_columns = '0;
      write_columns = '0;
      finished_reads.delete();
      finished_columns.delete();
    end
  end

  task automatic check(input string what, input logic [511:0] seen, input logic [511:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic run_case(input int number);
    int base;
    logic [511:0] header;
    int expected_done;
    int start_cycle;
    int hd_seen;
    int hd_cycle [10];
    logic [LANES-1:0] hd_result [10];

    base = 1 + number * WORDS_PER_CASE;
    header = vectors[base];
    expected_done = int'(header[63:48]);

    @(negedge clk);
    zc = header[6:0];
    ils = header[10:8];
    max_iter = header[15:12];

    // load in natural order, junk above Zc
    for (int column = 0; column < COLUMNS; column++) begin
      load_ce = 1'b1;
      load_we = 1'b1;
      load_col = 6'(column);
      load_wdata = vectors[base + 1 + column][LANES*8-1:0];
      @(negedge clk);
    end
    load_ce = 1'b0;
    load_we = 1'b0;
    @(negedge clk);

    // decode
    start = 1'b1;
    start_cycle = cycle;
    trace_start = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $display("ERROR case %0d: busy low after start", number);
      errors++;
    end
    while (!done) begin
      @(negedge clk);
      if (cycle - start_cycle > 20000) begin
        $fatal(1, "case %0d: no done", number);
      end
    end
    check($sformatf("case %0d done cycle", number), 512'(cycle - start_cycle), 512'(expected_done));
    check($sformatf("case %0d iterations", number), 512'(iterations), 512'(header[19:16]));
    check($sformatf("case %0d parity_ok", number), 512'(parity_ok), 512'(header[20]));
    check($sformatf("case %0d iteration_cycles", number), 512'(iteration_cycles), 512'(header[47:32]));
    @(negedge clk);

    // hard decisions, requested back to back
    hd_seen = 0;
    fork
      begin
        for (int column = 0; column < 10; column++) begin
          hd_req = 1'b1;
          hd_col = 4'(column);
          @(negedge clk);
        end
        hd_req = 1'b0;
      end
      begin
        int first;
        first = cycle;
        while (hd_seen < 10) begin
          @(posedge clk);
          #0.1;
          if (hd_valid) begin
            hd_result[hd_seen] = hd_bits;
            hd_cycle[hd_seen] = cycle - first;
            hd_seen++;
          end
          if (cycle - first > 40) begin
            $fatal(1, "case %0d: hd_valid missing", number);
          end
        end
      end
    join
    @(negedge clk);
    for (int column = 0; column < 10; column++) begin
      check($sformatf("case %0d hd column %0d", number, column), 512'(hd_result[column]), vectors[base + 1 + COLUMNS + column]);
      check($sformatf("case %0d hd latency %0d", number, column), 512'(hd_cycle[column]), 512'(column + HD_LATENCY));
    end

    // APP image through the load port
    for (int column = 0; column < COLUMNS; column++) begin
      load_ce = 1'b1;
      load_we = 1'b0;
      load_col = 6'(column);
      @(negedge clk);
      load_ce = 1'b0;
      check($sformatf("case %0d APP column %0d", number, column), 512'(load_rdata), vectors[base + 1 + COLUMNS + 10 + column]);
    end
    repeat (8) @(negedge clk);
    if (dut.gate_enable) begin
      $display("ERROR case %0d: clock gate still open while idle", number);
      errors++;
    end
    $display("case %0d: Zc %0d iLS %0d, %0d iterations, parity_ok %0d, iteration_cycles %0d, done after %0d cycles",
             number, zc, ils, iterations, parity_ok, iteration_cycles, expected_done);
  endtask

  // A job cut short by rst: the core must drop busy without done and decode the next job normally.
  task automatic abort_case(input int number);
    int base;
    base = 1 + number * WORDS_PER_CASE;
    @(negedge clk);
    zc = vectors[base][6:0];
    ils = vectors[base][10:8];
    max_iter = vectors[base][15:12];
    for (int column = 0; column < COLUMNS; column++) begin
      load_ce = 1'b1;
      load_we = 1'b1;
      load_col = 6'(column);
      load_wdata = vectors[base + 1 + column][LANES*8-1:0];
      @(negedge clk);
    end
    load_ce = 1'b0;
    load_we = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (busy || done) begin
      $display("ERROR abort before case %0d: busy or done after rst", number);
      errors++;
    end
    $display("job cut short by rst before case %0d", number);
  endtask

  initial begin
    string path;
    int cases;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.memh";
    end
    $readmemh(path, vectors);
    if (!$value$plusargs("layers=%s", path)) begin
      $fatal(1, "no +layers=FILE given");
    end
    $readmemh(path, layer_degree);
    begin
      int edges = 0;
      foreach (layer_degree[layer]) begin
        edges += int'(layer_degree[layer]);
      end
      if (edges != EDGES) begin
        $fatal(1, "layer degrees in %s add up to %0d edges, not %0d", path, edges, EDGES);
      end
    end
    if ($test$plusargs("trace")) begin
      trace_file = $fopen("trace.txt", "w");
    end
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int number = 0; number < cases; number++) begin
      if (number == cases / 2) begin
        abort_case(number);
      end
      run_case(number);
    end

    if (done_count != cases) begin
      $display("ERROR %0d done pulses for %0d jobs", done_count, cases);
      errors++;
    end
    if (errors == 0) begin
      if (app_layers_checked == 0) begin
        $fatal(1, "FAIL: no APP write-back was checked");
      end
      $display("PASS: %0d cases, %0d layers at most %0d cycles from the last APP read to the first write-back (bound %0d)",
               cases, app_layers_checked, app_distance_max, APP_BOUND);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
