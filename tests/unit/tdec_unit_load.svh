// Unit trace loader

  // Read a trace file into flags (0), inputs (1) or outputs (2)
  task automatic load_trace(input string path, input int digits, input int kind);
    int handle;
    int number;
    string text;
    trace_line_t value;
    bit good;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      faults++;
      return;
    end

    number = 0;
    while ($fgets(text, handle) != 0) begin
      number++;
      parse_line(text, digits, value, good);
      if (!good) begin
        $display("ERROR: %s line %0d: expected %0d hex digits, read '%s'", path, number, digits, text);
        faults++;
      end
      case (kind)
        0: flags.push_back(value);
        1: inputs.push_back(value);
        default: outputs.push_back(value);
      endcase
    end
    $fclose(handle);
  endtask
