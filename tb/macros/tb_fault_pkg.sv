// Stuck read bit for the macro models, set by the bench
package tb_fault_pkg;

  // The bench names a macro by the end of its instance path
  // ("u_sm.u_pointers.u_ptr.u_ram"). Synthesis and layout keep instance names
  // but flatten them with '.' or '/', so each model compares its own path with
  // both separators taken as '.'.
  localparam int BANK_BIT = 17;
  localparam int TABLE_BIT = 5;
  localparam int POINTER_BIT = 40;

  string target = "";
  bit    stuck_value = 1'b0;
  bit    active = 1'b0;
  int    holding = 0;
  string held_by = "";

  function automatic string normal_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  function automatic bit is_target(input string path);
    string own;
    own = normal_path(path);
    if (target.len() == 0 || own.len() < target.len()) begin
      return 1'b0;
    end
    return own.substr(own.len() - target.len(), own.len() - 1) == target;
  endfunction

endpackage
