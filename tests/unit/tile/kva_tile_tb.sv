// Tile unit testbench
`timescale 1ns/1ps
module kva_tile_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         fetch_valid = 1'b0;
  logic         fetch_half = 1'b0;
  logic         fetch_bank = 1'b0;
  logic [7:0]   fetch_addr = '0;
  logic [255:0] fetch_data = '0;

  logic         cand_valid = 1'b0;
  logic         cand_buf = 1'b0;
  logic [1:0]   cand_lane = '0;
  logic         cand_half = 1'b0;
  logic [255:0] cand_data = '0;

  logic         mb_start = 1'b0;
  logic         mb_buf = 1'b0;
  logic         mb_bank = 1'b0;
  logic [9:0]   mb_len = '0;
  logic [15:0]  mb_recip = '0;
  logic [2:0]   mb_lanes = '0;

  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [15:0]  cfg_data = '0;

  logic         res_valid;
  logic [1:0]   res_lane;
  logic [255:0] res_data;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kva_tile dut (.*);

  always #0.34 clk = ~clk;

  string        case_dir;
  int           event_file;
  int           result_file;
  int           fields;
  int           cycle = 0;
  int           event_cycle;
  string        kind;
  logic [255:0] data;
  int           a;
  int           b;
  int           c;
  int           d;
  int           e;
  int           results = 0;
  int           unknown = 0;
  bit           done = 1'b0;

  // Read the next event's cycle and kind
  task automatic next_event();
    fields = $fscanf(event_file, "%d %s", event_cycle, kind);
    if (fields != 2) begin
      $display("tile tb: event file ends without an end event");
      $fatal(1);
    end
  endtask

  // Drive one event for the current cycle
  task automatic apply_event();
    case (kind)
      "F": begin
        fields = $fscanf(event_file, "%d %d %d %h", a, b, c, data);
        fetch_valid = 1'b1;
        fetch_half = a[0];
        fetch_bank = b[0];
        fetch_addr = 8'(c);
        fetch_data = data;
      end
      "C": begin
        fields = $fscanf(event_file, "%d %d %d %h", a, b, c, data);
        cand_valid = 1'b1;
        cand_buf = a[0];
        cand_lane = 2'(b);
        cand_half = c[0];
        cand_data = data;
      end
      "M": begin
        fields = $fscanf(event_file, "%d %d %d %h %h", a, b, c, d, e);
        mb_start = 1'b1;
        mb_buf = a[0];
        mb_bank = b[0];
        mb_len = 10'(c);
        mb_recip = 16'(d);
        mb_lanes = 3'(e);
      end
      "B": begin
        fields = $fscanf(event_file, "%d %h", a, b);
        cfg_valid = 1'b1;
        cfg_addr = 6'(a);
        cfg_data = 16'(b);
      end
      "X": begin
        rst_n = 1'b0;
      end
      "E": begin
        done = 1'b1;
      end
      default: begin
        $display("tile tb: unknown event kind %s", kind);
        $fatal(1);
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("tile tb: no +case=DIR given");
      $fatal(1);
    end
    event_file = $fopen({case_dir, "/events.txt"}, "r");
    result_file = $fopen({case_dir, "/results.txt"}, "w");
    if (event_file == 0 || result_file == 0) begin
      $display("tile tb: cannot open the case files in %s", case_dir);
      $fatal(1);
    end
    next_event();

    while (!done) begin
      // Sample the outputs in the middle of the cycle
      @(negedge clk);
      if ($isunknown({res_valid, res_lane})) begin
        unknown++;
        $fdisplay(result_file, "U %0d", cycle);
      end else if (res_valid) begin
        results++;
        $fdisplay(result_file, "R %0d %0d %h", cycle, res_lane, res_data);
      end

      // Drive the pins for this cycle
      rst_n = 1'b1;
      fetch_valid = 1'b0;
      cand_valid = 1'b0;
      mb_start = 1'b0;
      cfg_valid = 1'b0;
      while (!done && event_cycle == cycle) begin
        apply_event();
        if (!done) begin
          next_event();
        end
      end
      if (!done && event_cycle < cycle) begin
        $display("tile tb: event for cycle %0d is out of order", event_cycle);
        $fatal(1);
      end

      @(posedge clk);
      cycle++;
      if (cycle % 1000 == 0) begin
        $display("tile tb: cycle %0d, %0d results", cycle, results);
      end
    end

    $display("tile tb: ended at cycle %0d with %0d results, %0d unknown outputs", cycle, results, unknown);
    $fclose(result_file);
    $fclose(event_file);
    $finish;
  end

endmodule
