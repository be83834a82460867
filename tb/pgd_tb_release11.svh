// Release 1.1 register checks, included inside pgd_tb

localparam logic [11:0] release11_read_only [0:8] = '{ADDR_ID, ADDR_STATUS, ADDR_JOB_STATUS, ADDR_JOB_CYCLES,
                                                      ADDR_SSB_STATUS, ADDR_SSB_METRIC, ADDR_CORR_TIMING,
                                                      ADDR_CORR_FREQ, ADDR_CORR_SSB};

localparam logic [11:0] release11_listed [0:22] = '{ADDR_ID, ADDR_STATUS, ADDR_EVENTS, ADDR_JOB_SIZE, ADDR_JOB_CODE,
                                                   ADDR_JOB_E, ADDR_JOB_START, ADDR_JOB_STATUS, ADDR_JOB_CYCLES,
                                                   ADDR_SSB_CTRL, ADDR_SSB_CELL, ADDR_SSB_SERVING,
                                                   ADDR_SSB_THRESHOLD, ADDR_SSB_SPACING, ADDR_LOOP_TIMING,
                                                   ADDR_LOOP_FREQ, ADDR_LOOP_COUPLING, ADDR_SSB_STALE,
                                                   ADDR_SSB_STATUS, ADDR_SSB_METRIC, ADDR_CORR_TIMING,
                                                   ADDR_CORR_FREQ, ADDR_CORR_SSB};

function automatic int release11_index(logic [11:0] addr);
  foreach (release11_listed[i]) begin
    if (release11_listed[i] == addr) begin
      return i;
    end
  end
  return 0;
endfunction

// A write to a read-only register completes with apb_pslverr and changes no register.
// A decoded job and an accepted SSB record come first, so the job and SSB results are
// not at their reset values when the writes try to change them.
task automatic registers_read_only();
  logic [31:0] held [0:22];
  logic [31:0] value;
  logic [31:0] job_status;
  logic [31:0] job_cycles;
  logic [31:0] metric;
  int ssb_case;
  int bursts;

  step("Read-only registers refuse writes");
  need_paging();
  need_fe_vec();

  // The SSB vectors start from the engine's reset state
  ssb_case = fe_vec_case_at[0];
  bursts = 1;
  while (bursts < fe_vec_bursts(ssb_case) && !fe_vec_words[fe_vec_burst_at(ssb_case, bursts - 1)][0]) begin
    bursts++;
  end
  reset_both();
  wait_block_ready();
  fe_vec_program(ssb_case);
  wait_block_ready();
  fe_vec_replay(ssb_case, 0, bursts);
  fe_vec_quiet();
  fe_vec_check_registers(ssb_case, bursts);

  paging_run_case(paging_pick_small());
  wait_block_ready();

  foreach (release11_listed[i]) begin
    apb_read(release11_listed[i], held[i]);
  end
  job_status = held[release11_index(ADDR_JOB_STATUS)];
  job_cycles = held[release11_index(ADDR_JOB_CYCLES)];
  metric = held[release11_index(ADDR_SSB_METRIC)];
  if (job_status[16] !== 1'b1 || job_cycles == 32'h0 || metric == 32'h0) begin
    tb_fail($sformatf("before read-only writes: JOB_STATUS 0x%08h, JOB_CYCLES 0x%08h, SSB_METRIC 0x%08h",
                      job_status, job_cycles, metric));
  end

  // Each write carries the complement of the value, and afterwards every register must read as before
  foreach (release11_read_only[r]) begin
    apb_write_expect(release11_read_only[r], ~held[release11_index(release11_read_only[r])], 1'b1);
    foreach (release11_listed[i]) begin
      apb_read(release11_listed[i], value);
      if (value !== held[i]) begin
        tb_fail($sformatf("write to read-only 0x%03h changed 0x%03h from 0x%08h to 0x%08h", release11_read_only[r],
                          release11_listed[i], held[i], value));
      end
    end
  end
  apb_read_expect(ADDR_ID, ID_VALUE, '1);

  // Back to the reset state for the steps that follow
  reset_both();
  wait_block_ready();
endtask
