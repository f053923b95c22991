`timescale 1ns/1ps

module doris_tb;
  `include "doris_tb_base.svh"
  `include "doris_tb_runs.svh"

  function automatic bit known_test(string name);
    return name == "workload" || name == "early_blocks" || name == "loop" || name == "resets" || name == "spi" ||
           name == "epochs" || name == "scheduler" || name == "overrun" || name == "bist" || name == "testmode";
  endfunction

  // one process a run keeps the compiled bench small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "early_blocks") begin
      run_early_blocks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "loop") begin
      run_loop();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      resets_chip();
      resets_front_end();
      resets_tracking();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi") begin
      run_spi();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "epochs") begin
      run_epochs();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scheduler") begin
      run_scheduler();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "overrun") begin
      run_overrun();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "testmode") begin
      run_testmode();
      finish_run();
    end
  end

endmodule
