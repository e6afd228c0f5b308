// Stuck-at faults on the pins of one SRAM macro model, chosen by a plusarg.
module sram_fault (
  addr_keep,
  addr_set,
  dout_keep,
  dout_set
);

  parameter ADDR_WIDTH = 9;
  parameter DATA_WIDTH = 32;

  output [ADDR_WIDTH-1:0] addr_keep;
  output [ADDR_WIDTH-1:0] addr_set;
  output [DATA_WIDTH-1:0] dout_keep;
  output [DATA_WIDTH-1:0] dout_set;

  reg [ADDR_WIDTH-1:0] addr_keep = {ADDR_WIDTH{1'b1}};
  reg [ADDR_WIDTH-1:0] addr_set = {ADDR_WIDTH{1'b0}};
  reg [DATA_WIDTH-1:0] dout_keep = {DATA_WIDTH{1'b1}};
  reg [DATA_WIDTH-1:0] dout_set = {DATA_WIDTH{1'b0}};

  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) != "\\" && path.getc(i) != " ")
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic bit names_instance(string path, string pattern);
    string outer;
    string inner;
    outer = {path, "."};
    inner = {pattern, "."};
    for (int i = 0; i + inner.len() <= outer.len(); i++)
      if (outer.substr(i, i + inner.len() - 1) == inner)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int find_char(string text, byte character, int from);
    for (int i = from; i < text.len(); i++)
      if (text.getc(i) == character)
        return i;
    return -1;
  endfunction

  function automatic bit all_digits(string text);
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  // One INSTANCE:PIN=VALUE entry. A malformed entry or a bit outside the pin stops the run.
  task automatic apply_fault(string path, string fault);
    int colon;
    int equals;
    string pattern;
    string pin;
    string number;
    string value;
    int bit_index;
    int width;
    colon = find_char(fault, ":", 0);
    equals = find_char(fault, "=", colon + 1);
    if (colon < 1 || equals < 0) begin
      $error("sram_fault: cannot read '%s'", fault);
      return;
    end
    pattern = fault.substr(0, colon - 1);
    pin = fault.substr(colon + 1, equals - 1);
    value = fault.substr(equals + 1, fault.len() - 1);
    if (pin.len() < 5 || (pin.substr(0, 3) != "dout" && pin.substr(0, 3) != "addr")
        || (value != "0" && value != "1")) begin
      $error("sram_fault: cannot read '%s'", fault);
      return;
    end
    number = pin.substr(4, pin.len() - 1);
    width = pin.substr(0, 3) == "dout" ? DATA_WIDTH : ADDR_WIDTH;
    bit_index = number.atoi();
    if (!all_digits(number)) begin
      $error("sram_fault: cannot read '%s'", fault);
      return;
    end
    if (!names_instance(path, pattern))
      return;
    if (bit_index >= width) begin
      $error("sram_fault: '%s' names no pin of the %0d-bit %s of %s", fault, width, pin.substr(0, 3), path);
      return;
    end

    if (pin.substr(0, 3) == "dout") begin
      dout_keep[bit_index] = 1'b0;
      dout_set[bit_index] = value == "1";
    end else begin
      addr_keep[bit_index] = 1'b0;
      addr_set[bit_index] = value == "1";
    end
    $display("sram_fault: %s %s stuck at %s", path, pin, value);
  endtask

  // PLUSARG
  // +sram_fault=INSTANCE:PIN=VALUE[,INSTANCE:PIN=VALUE...], for example
  // +sram_fault=u_ch0.u_win0:dout5=1,u_ch2.u_bg:addr3=0. INSTANCE is a part of the macro's
  // instance path that ends where a path element ends. The backslash and trailing space of an
  // escaped name are dropped and the start of INSTANCE is free, so the same entry names the
  // macro in the RTL (u_ch0.u_win0.u_mem), in a netlist (\u_ch0.u_win0.u_mem ) and in the flat
  // copy of a netlist that gate-level simulation may build (\u_u_ch0.u_win0.u_mem ). PIN is doutN
  // (read data bit N of every port) or addrN (address bit N of every port, functional and BIST,
  // so that two words alias).
  string list;
  string path;
  int start;
  int comma;

  initial begin
    if ($value$plusargs("sram_fault=%s", list)) begin
      path = plain_path($sformatf("%m"));
      for (int i = path.len() - 1; i > 0; i--)
        if (path.getc(i) == ".") begin
          path = path.substr(0, i - 1);
          break;
        end
      start = 0;
      while (start < list.len()) begin
        comma = find_char(list, ",", start);
        if (comma < 0)
          comma = list.len();
        apply_fault(path, list.substr(start, comma - 1));
        start = comma + 1;
      end
    end
  end

endmodule
