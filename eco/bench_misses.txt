# ----------------------------------------------------------------------------
# bench_misses.txt  Known failing runs of the release 2.1 bench
# ----------------------------------------------------------------------------

# plusargs               | text in the log of the known failure                                                    | reason
+test=backlog_fullrate   | status beat 3 (status 0320 after 1 beats): codeword dropped in a run that must not drop | loader falls behind the input when llr_valid is high in every cycle, the overrun is flagged and codeword 3 is discarded
