name,figure,value
dlp,bench_cycles_per_re,16
