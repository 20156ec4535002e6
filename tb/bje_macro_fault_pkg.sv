package bje_macro_fault_pkg;

  // stuck-at fault on one read data bit of every macro model whose module
  // name is fault_module and whose instance path contains fault_path
  string fault_module = "";
  string fault_path = "";
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit hit(string module_name, string path);
    return fault_module == module_name && contains(path, fault_path);
  endfunction

  function automatic logic [127:0] apply(string module_name, string path, logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (hit(module_name, path)) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

endpackage
