# chabahar_cor_eco1: the top after ECO 1, with the settings and constraints
# of the routed top of release 1.1, which it starts from

if {$::env(OUTLINE) ne "1.1"} {
    error "ECO 1 changes release 1.1's top: OUTLINE must be 1.1"
}
source flow/chabahar_cor.tcl
set LEVEL chabahar_cor
