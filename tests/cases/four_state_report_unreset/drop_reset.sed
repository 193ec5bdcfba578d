# The report register keeps its valid bit through the chain reset.
/rpt_out_valid <= 1'b0;/d
