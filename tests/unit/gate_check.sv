// Held loads of the tag and stage gates, checked beside a unit or smoke bench
`timescale 1ns / 1ps

// In every cycle where a gate's enable is low, the next value of each register behind it must
// equal the value it holds, or the gate has dropped a load. The bench that runs this names the
// instances with SEQUENCER and RESP.
module gate_check;

    integer errors = 0;
    integer cycles = 0;

`ifdef SEQUENCER
    integer busy_held = 0;
    integer root_held = 0;
    integer pending_held = 0;
    reg     sequencer_armed = 1'b0;

    always @(posedge `SEQUENCER.clk) begin
        if (`SEQUENCER.rst === 1'b1) begin
            sequencer_armed <= 1'b1;
        end
        if (sequencer_armed && `SEQUENCER.rst === 1'b0 && `SEQUENCER.scan_en === 1'b0) begin
            if (`SEQUENCER.busy_gate.enable !== 1'b1) begin
                busy_held = busy_held + 1;
                if (`SEQUENCER.busy_next !== `SEQUENCER.busy_reg) begin
                    $display("ERROR gate busy_gate held at %0t: busy %h, next %h", $time,
                             `SEQUENCER.busy_reg, `SEQUENCER.busy_next);
                    errors = errors + 1;
                end
            end
            if (`SEQUENCER.root_gate.enable !== 1'b1) begin
                root_held = root_held + 1;
                if (`SEQUENCER.waiting_next !== `SEQUENCER.waiting || `SEQUENCER.root_go !== 1'b0) begin
                    $display("ERROR gate root_gate held at %0t: waiting %h, next %h, root_go %b", $time,
                             `SEQUENCER.waiting, `SEQUENCER.waiting_next, `SEQUENCER.root_go);
                    errors = errors + 1;
                end
            end
            if (`SEQUENCER.pending_gate.enable !== 1'b1) begin
                pending_held = pending_held + 1;
                if (`SEQUENCER.pending_next !== `SEQUENCER.pending) begin
                    $display("ERROR gate pending_gate held at %0t: pending %h, next %h", $time,
                             `SEQUENCER.pending, `SEQUENCER.pending_next);
                    errors = errors + 1;
                end
            end
        end
    end
`endif

`ifdef RESP
    integer stage_held = 0;
    reg     resp_armed = 1'b0;

    always @(posedge `RESP.clk) begin
        if (`RESP.rst === 1'b1) begin
            resp_armed <= 1'b1;
        end
        if (resp_armed && `RESP.scan_en === 1'b0) begin
            cycles = cycles + 1;
            if (`RESP.stage_gate.enable !== 1'b1) begin
                stage_held = stage_held + 1;
                if (`RESP.next_valid !== `RESP.stage_valid || `RESP.next_high !== `RESP.stage_high
                    || `RESP.next_rank !== `RESP.stage_rank) begin
                    $display("ERROR gate stage_gate held at %0t: stage %h %h %h, next %h %h %h", $time,
                             `RESP.stage_valid, `RESP.stage_high, `RESP.stage_rank,
                             `RESP.next_valid, `RESP.next_high, `RESP.next_rank);
                    errors = errors + 1;
                end
            end
        end
    end
`endif

    // A gate that never held leaves its check empty, which counts as a failure.
    final begin
`ifdef SEQUENCER
        $display("gate check: busy_gate held %0d, root_gate held %0d, pending_gate held %0d cycles",
                 busy_held, root_held, pending_held);
        if (busy_held == 0 || root_held == 0 || pending_held == 0) begin
            $display("ERROR gate check: a sequencer gate never held");
        end
`endif
`ifdef RESP
        $display("gate check: stage_gate held %0d of %0d cycles", stage_held, cycles);
        if (stage_held == 0) begin
            $display("ERROR gate check: stage_gate never held");
        end
`endif
        if (errors != 0) begin
            $display("ERROR gate check: %0d held loads", errors);
        end
    end

endmodule
