# Reference RTL

release_1_4/ holds the RTL of release 1.4 (commit 7b6b2ef, named in
release_1_4/COMMIT) and the file list of each level at that commit. The
lockstep check (`make lockstep`) simulates it beside the RTL in rtl/.

The folder is a generated copy and is not edited by hand. `make
lockstep-reference` writes it again from git and stops when the clone has
no such commit.
