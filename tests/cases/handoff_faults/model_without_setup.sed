# Turn every setup arc of the timing model into a non-sequential one
s/timing_type : setup_rising;/timing_type : non_seq_setup_rising;/
