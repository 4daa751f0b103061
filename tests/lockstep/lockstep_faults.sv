// Stored-bit flips of the ring macros, shared by both releases of a lockstep run.
package lockstep_faults;

    typedef struct {
        int          width;
        logic [31:0] word;
        logic [31:0] fault;
    } decision_t;

    decision_t decisions [string];

    function automatic bit any_armed();
        for (int s = 0; s < ring_faults::SLOTS; s++) begin
            if (ring_faults::armed[s]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Macro path with the release's instance left out
    function automatic string shared_path(input string path);
        for (int i = 0; i + 14 <= path.len(); i++) begin
            if (path.substr(i, i + 13) == ".u_release_2_0" || path.substr(i, i + 13) == ".u_release_1_1") begin
                return {path.substr(0, i - 1), path.substr(i + 14, path.len() - 1)};
            end
        end
        return path;
    endfunction

    // Both releases write the same word into the same macro on the same edge,
    // in an order that the simulator chooses. The first of the two writes asks
    // the bench's slots and the second takes the same answer, so a flip lands
    // in both releases or in neither.
    function automatic logic [31:0] take(input int macro_width, input logic [31:0] word, input string path);
        string       key;
        logic [31:0] fault;
        if (path.len() == 0 || (decisions.num() == 0 && !any_armed())) begin
            return '0;
        end
        key = $sformatf("%s %0.3f", shared_path(path), $realtime);
        if (decisions.exists(key)) begin
            if (decisions[key].width == macro_width && decisions[key].word == word) begin
                fault = decisions[key].fault;
                decisions.delete(key);
                return fault;
            end
            decisions.delete(key);
            return ring_faults::take(macro_width, word, path);
        end
        fault = ring_faults::take(macro_width, word, path);
        decisions[key] = '{macro_width, word, fault};
        return fault;
    endfunction

endpackage
