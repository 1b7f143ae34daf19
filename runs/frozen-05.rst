Run frozen-05: release 1.1 rebuilt, byte for byte
=================================================

The machine had been replaced again, so every build was gone. A fresh
clone at 4546b6b ran ``make -j2 top-final THREADS=8`` to start ECO 3's
chain of releases (1.1, 1.2, 2.1). The partition's spare stage ran beside
the top's stages, and continuous integration twice, with ``nice``.

::

    BUILD COMPARE PASS: 18 files equal to the record's by digests

Every final file of both levels, the partition's views and both
synthesized netlists equal run frozen-04's digests (dates aside), the
SPEFs included (``runs/frozen_build_compare_5.txt``). So the flow repeats
release 1.1 exactly at eight threads on a new machine, which run frozen-04
could show only by file size.

The run took 5 hours 20 minutes to the top's final files: the partition
was final after 84 minutes, the top's detailed route ended after
3 hours 13 minutes, and the ECO stage's second whole routing of the top ran
another 2 hours, its last 40 minutes in iterations from the 30th on, over two
remaining markers. ``make eco1`` had started when the session ended, so
releases 1.2 and 2.1 were not rebuilt, the ``--eco1`` files were not
compared, and ECO 3's stage did not run.
