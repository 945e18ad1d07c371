# VERIFY passes without the neighbours' leads
# expect: TRACK at offset

replace_line {verify_ok <= verify_counts_ok && verify_leads_ok;} {verify_ok <= verify_counts_ok;}
