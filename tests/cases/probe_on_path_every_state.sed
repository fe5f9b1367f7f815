# -----------------------------------------------------------------------------
# probe_on_path_every_state.sed : rtl/reg_ctrl.sv, on_path loaded in every state
# -----------------------------------------------------------------------------
/^    \/\/ Walk registers$/,/^    always_ff @(posedge clk) begin$/{
/^    always_ff/a\
        on_path <= on_path_next;
}
