# ----------------------------------------------------------------------------
# bench_misses.txt  Known failing runs of the patched bench
# ----------------------------------------------------------------------------

# plusargs               | text in the log of the known failure | reason
+test=backlog_fullrate   | brx_loader.v:380: Assertion failed    | loader falls behind the input when llr_valid is high in every cycle
