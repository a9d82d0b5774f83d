# Time the setup of req_valid from the falling clock edge
/^    pin("req_valid") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : setup_falling;/
