// Writes and reads that each SRAM macro model takes, for the bench's check
// of the accumulator's traffic. The bench may not reach inside dut, and
// the names inside it differ between the RTL and the flattened netlists of
// the mutant runs, so each macro model finds its number from its own
// instance name (%m), in which "u_sram_M" survives in all of them.
package sram_activity;

  localparam int MACROS = 4;

  class macro_count;
    int writes = 0;
    int reads = 0;

    function void write();
      writes++;
    endfunction

    function void read();
      reads++;
    endfunction
  endclass

  macro_count macros[MACROS];
  int macros_placed[MACROS] = '{default: 0};

  // the number that follows key in path, or -1
  function automatic int number_after(string path, string key);
    int value = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        int j = i + key.len();
        while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
          value = (value < 0 ? 0 : 10 * value) + (path[j] - "0");
          j++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic macro_count place_macro(string path);
    int macro = number_after(path, "u_sram_");
    if (macro < 0 || macro >= MACROS) return null;
    macros_placed[macro]++;
    if (macros[macro] == null) macros[macro] = new();
    return macros[macro];
  endfunction

endpackage
