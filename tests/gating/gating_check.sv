// Mismatch log and clock gate activity shared by the lockstep benches
package gating_check;

  int unsigned mismatches = 0;
  int unsigned shown = 0;
  int unsigned show_limit = 12;

  // A mismatch is printed with the first few, and only counted after that.
  function automatic bit compare(string signal, longint cycle, int width, logic [127:0] expected,
                                 logic [127:0] seen);
    if (seen === expected) begin
      return 1'b0;
    end
    mismatches++;
    if (shown < show_limit) begin
      shown++;
      $display("MISMATCH cycle %0d %s (%0d bits): release 1.2 %0h, gated %0h", cycle, signal, width,
               expected, seen);
    end
    return 1'b1;
  endfunction

  // Gates register themselves at time zero through the probe bound into pgd_clock_gate
  string           gate_path[$];
  longint unsigned gate_open[$];
  longint unsigned gate_closed[$];
  longint unsigned gate_openings[$];

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    gate_open.push_back(0);
    gate_closed.push_back(0);
    gate_openings.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic bit has_prefix(string text, string prefix);
    return (text.len() >= prefix.len()) && (text.substr(0, prefix.len() - 1) == prefix);
  endfunction

  function automatic bit has_gate(string path);
    foreach (gate_path[i]) begin
      if (gate_path[i] == path) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Lists the gates under gated_scope that release_scope lacks, and returns how many of them were
  // never open or never closed. A bench that needs a new gate gets -1 when it has none.
  function automatic int report_gates(string gated_scope, string release_scope, bit need_gate);
    string probe_suffix = ".u_probe";
    int found = 0;
    int idle = 0;
    foreach (gate_path[i]) begin
      string relative;
      if (!has_prefix(gate_path[i], {gated_scope, "."})) begin
        continue;
      end
      relative = gate_path[i].substr(gated_scope.len() + 1, gate_path[i].len() - 1);
      if (has_gate({release_scope, ".", relative})) begin
        continue;
      end
      found++;
      relative = relative.substr(0, relative.len() - probe_suffix.len() - 1);
      $display("GATE %s open %0d cycles, closed %0d cycles, opened %0d times", relative, gate_open[i],
               gate_closed[i], gate_openings[i]);
      if (gate_open[i] == 0 || gate_closed[i] == 0) begin
        $display("GATE %s was not seen both open and closed", relative);
        idle++;
      end
    end
    if (found == 0) begin
      $display("GATE none added under %s", gated_scope);
      if (need_gate) begin
        return -1;
      end
    end
    return idle;
  endfunction

endpackage

// Counts the cycles in which a gate passes the clock edge
module gating_gate_probe (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  int index;
  bit was_open = 1'b0;

  initial begin
    index = gating_check::add_gate($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (enable | scan_en) begin
      gating_check::gate_open[index]++;
      if (!was_open) begin
        gating_check::gate_openings[index]++;
      end
    end else begin
      gating_check::gate_closed[index]++;
    end
    was_open = enable | scan_en;
  end

endmodule

bind pgd_clock_gate gating_gate_probe u_probe (
  .clk    (clk),
  .enable (enable),
  .scan_en(scan_en)
);
