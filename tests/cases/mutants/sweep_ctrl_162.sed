# rtl/sweep_ctrl.v
/^            if (short_end && short_owed) begin/,/^            end else if (second_drain/s/^                second_drain <= DRAIN_CYCLES;/                second_drain <= 6'd0;/
