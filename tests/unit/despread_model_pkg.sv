package despread_model_pkg;

  bit code_table [128][128];

  function automatic void build_codes();
    bit base [127];
    for (int n = 0; n < 7; n++)
      base[n] = 1'b1;
    for (int n = 0; n < 120; n++)
      base[n + 7] = base[n + 1] ^ base[n];

    for (int p = 0; p < 128; p++) begin
      for (int n = 0; n < 128; n++) begin
        if (n == 127 || p == 0)
          code_table[p][n] = 1'b1;
        else
          code_table[p][n] = base[(n + p - 1) % 127];
      end
    end
  endfunction

  function automatic int physical_code(int logical, int hop);
    return (logical + hop) % 128;
  endfunction

  // one rail of X[q], exact
  function automatic int despread_rail(int physical, int rail [128]);
    int sum = 0;
    for (int n = 0; n < 128; n++) begin
      if (code_table[physical][n])
        sum += rail[n];
      else
        sum -= rail[n];
    end
    return sum;
  endfunction

endpackage
