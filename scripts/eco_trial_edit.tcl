# Trial edit for the ECO machinery on a base without spares: desc_data[219]
# takes seq_job_last[2]'s QN in place of its tie. The polarity is wrong; the
# edit only exercises holding, routing and splicing.
set flop [$block findInst {u_plane_path.u_write_stage.desc_data[219]$_DFF_P_}]
set source [[$block findInst {u_plane_path.u_sequencer.seq_job_last[2]$_DFF_P_}] findITerm QN]
set data [$flop findITerm D]
$data disconnect
$data connect [$source getNet]
