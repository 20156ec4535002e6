// The macro models' fault hooks, with no fault enrolled. Netlist simulations
// use this in place of the testbench package, which Icarus cannot compile.
package bje_macro_fault_pkg;

  function automatic int enrol(string module_name, string path);
    return 0;
  endfunction

  function automatic bit faulty(int model);
    return 1'b0;
  endfunction

  function automatic logic [127:0] read_word(int model, int address, int previous, logic [127:0] word);
    return word;
  endfunction

  function automatic logic [127:0] after_read(int model, int address, logic [127:0] word);
    return word;
  endfunction

  function automatic int write_delay(int model, int address);
    return 0;
  endfunction

endpackage
