// Job check of the tree against release 3.0's, over every TBS, CRC length, zc and set
module tb_check_equal;
  logic       clk = 1'b0;
  logic [9:0] tbs;
  logic       crc16;
  logic [6:0] zc;
  logic [2:0] ils;
  logic [2:0] qm;
  logic [3:0] max_iter;
  logic [15:0] e;
  logic [3:0] reject_reference;
  logic [3:0] reject_tested;

  ref_pgd_page_check u_reference (.clk, .tbs, .crc16, .zc, .ils, .qm, .max_iter, .e, .reject(reject_reference));
  pgd_page_check     u_tested    (.clk, .tbs, .crc16, .zc, .ils, .qm, .max_iter, .e, .reject(reject_tested));

  int errors = 0;
  longint vectors = 0;
  int codes [16];

  // Both checks answer two edges after the fields, so the outputs are compared every edge.
  initial begin
    for (int t = 0; t < 1024; t++) begin
      for (int c = 0; c < 2; c++) begin
        for (int z = 0; z < 128; z++) begin
          for (int i = 0; i < 8; i++) begin
            tbs = 10'(t);
            crc16 = 1'(c);
            zc = 7'(z);
            ils = 3'(i);
            qm = (vectors % 4 == 3) ? 3'($urandom % 8) : 3'd2;
            max_iter = (vectors % 8 == 5) ? 4'($urandom % 16) : 4'd4;
            e = (vectors % 4 == 1) ? 16'($urandom) : 16'd96;
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            if (reject_reference !== reject_tested) begin
              errors++;
              if (errors <= 5) begin
                $display("ERROR tbs %0d crc16 %0d zc %0d ils %0d: release 3.0 rejects with %0d, the tree with %0d",
                         t, c, z, i, reject_reference, reject_tested);
              end
            end
            codes[reject_tested]++;
            vectors++;
          end
        end
      end
    end
    $display("%0d vectors, %0d differences, %0d accepted", vectors, errors, codes[0]);
    if (errors != 0 || codes[0] == 0) begin
      $display("CHECK EQUAL FAIL");
      $fatal(1, "job check differs from release 3.0");
    end
    $display("CHECK EQUAL PASS");
    $finish;
  end
endmodule
