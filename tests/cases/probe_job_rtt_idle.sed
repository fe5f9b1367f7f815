# -----------------------------------------------------------------------------
# probe_job_rtt_idle.sed : rtl/reg_ctrl.sv, job_rtt loaded in every idle cycle
# -----------------------------------------------------------------------------
/^    \/\/ Job register updates$/,/^                    job_rtt  <= queue_rtt\[queue_head\];$/{
/^                end else if (queue_pop) begin$/c\
                end else begin\
                    job_rtt  <= queue_rtt[queue_head];\
                end\
                if (!sweep_start && queue_pop) begin
/^                    job_rtt  <= queue_rtt\[queue_head\];$/d
}
