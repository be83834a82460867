# Global route figures before detailed routing

source $::env(PGD_ROOT)/flow/stage_report.tcl
pgd_stage_report grt
