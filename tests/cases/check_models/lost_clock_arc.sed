# Relate the clock-to-output arcs of desc_valid to a pin the model lacks
/^    pin("desc_valid") {$/,/^    }$/s/related_pin : "core_clk";/related_pin : "core_clock";/
