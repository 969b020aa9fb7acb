package macro_fault_pkg;

  // stuck bit injected into one macro's read data, set by the testbench
  bit stuck_enable = 1'b0;
  string stuck_macro = "";
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // letters and digits only, so that RTL and netlist instance paths compare alike
  function automatic string squeeze(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      byte character;
      character = path[i];
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9"))
        result = {result, string'(character)};
      else if (character >= "A" && character <= "Z")
        result = {result, string'(character + 8'd32)};
    end
    return result;
  endfunction

  function automatic bit is_stuck(string path);
    string whole;
    string tail;
    if (!stuck_enable)
      return 1'b0;
    whole = squeeze(path);
    tail = squeeze(stuck_macro);
    if (tail.len() == 0 || tail.len() > whole.len())
      return 1'b0;
    return whole.substr(whole.len() - tail.len(), whole.len() - 1) == tail;
  endfunction

endpackage
