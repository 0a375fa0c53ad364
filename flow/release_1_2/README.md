# Release 1.2 metal-change stages

Release 1.2 was built as a metal-only change of release 1.1's base layers.
The scripts here are the stages and the base patch of that chain, copied
unchanged from commit `cba0cb3`: the RTL patch on release 1.1 and its hashes
(`base/`), the resize, touch and fix rounds after the ECO stage, the metal
change on the final database and its timing (`scripts/`).

Release 1.3 is a new layout on all layers and uses none of them. No make
target and no CI step reads this folder. The scripts run only at commit
`cba0cb3`, from the paths they had there (`flow/base/` and `flow/scripts/`),
with `make gds` of that commit as the README of release 1.2 describes.
