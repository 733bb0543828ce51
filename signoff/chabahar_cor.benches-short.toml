# Extra benches of the top for CI: none. The level count run of
# signoff/chabahar_cor.benches-all.toml goes with every mutant, which took
# the top's mutant step from 17 to 27 minutes at four jobs, and CI is kept
# near 20 minutes. make signoff and the release runs take all.
