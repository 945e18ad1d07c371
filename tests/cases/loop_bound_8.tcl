# Loop bound below the measured latency
# expect: assertion fired

replace_line {LOOP_LATENCY_LIMIT = 12;} {LOOP_LATENCY_LIMIT = 8;}
