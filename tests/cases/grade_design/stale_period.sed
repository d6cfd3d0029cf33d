s/"\(period_ns\|target_ns\)": 11\.76/"\1": 12.82/
