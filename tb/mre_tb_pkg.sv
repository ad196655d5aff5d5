package mre_tb_pkg;

  int unsigned errors = 0;
  int unsigned shown = 0;
  longint unsigned cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (shown < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      shown++;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return low + $urandom % (high - low + 1);
  endfunction

endpackage
