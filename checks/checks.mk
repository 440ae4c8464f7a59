# filled in by the own-checks work
